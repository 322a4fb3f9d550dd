Power trials of Release 1.5
===========================

The fixes of the power-recovered base were judged on the tile after global
routing, before any sign-off, with the router's own power report at the
activity of a test run: the router plays the run's port dump on the stage's
netlist without cell delays, as sign-off does, and reports power with the
placement's wire estimate and sign-off's port loads of r25. The tile was
priced on ``tile_random`` and, for the chip's figure, on the ports of
``u_tile[0]`` in the block's ``workload`` (the whole run, configuration
included). Each trial was a layout of its own from synthesis to global
routing in a scratch build folder (about a minute each), with the settings
or the RTL below. The trial scripts were not kept; ``make BASE=low_power
BASE_PART=layout cpr_tile-power-estimate`` now makes the same report from
the committed flow, with the constraints' own port loads.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Tile after global routing
     - Registers
     - Logic
     - Clock
     - ``tile_random``
     - Block workload
   * - Release 1.0 flow and RTL (the released tile)
     - 3.99
     - 5.94
     - 1.33
     - 11.26
     - 10.04
   * - Synthesis and layout priced, Release 1.4 RTL
     - 3.95
     - 5.59
     - 1.21
     - 10.75
     - 9.61
   * - and registers without a clear loading only as a valid enters
     - 3.38
     - 4.72
     - 1.03
     - 9.13
     - 9.57
   * - and the hold line's ring
     - 3.01
     - 4.94
     - 0.97
     - 8.92
     - 9.09
   * - and the offsets' change gate
     - 2.99
     - 5.10
     - 0.93
     - 9.02
     - 9.03
   * - and the change gates of ``theta``, (c, s) and the choice (the patch)
     - 2.99
     - 5.18
     - 0.95
     - 9.12
     - 8.86

All figures are in mW. The stale loads cost the tile far more than their
registers' clocks: in ``tile_random`` a stage loads the last stage's content
as each valid leaves, and the multipliers behind it move on those loads, so
the enter-only gates saved 0.57 mW of registers and 0.87 mW of logic. At the
block's workload every slot is valid and the same gates saved 0.04 mW. The
ring clocks one row of 32 registers a symbol in place of 320 and costs a
10-to-1 multiplexer of 32 bits. The change gates cost comparators that move
in ``tile_random``, where every input moves, and save the registers' clocks
at the workload, where the offsets never move and the phase and the choice
seldom do.

Settings that were tried and left
---------------------------------

On the priced layout of the Release 1.4 RTL, at the clock tree stage (clock
group, total, in mW): the default tree 1.21 and 10.49; leaf clusters of 40
registers within 40 µm 1.24 and 10.52, of 24 within 30 µm 1.31 and 10.60;
BUFx4 and BUFx6f alone 1.24 and 10.54; RVT buffers 1.34 and 10.64; a leaf
slew of 70 ps 1.25 and 10.55, and with BUFx16f as well 1.25 and 10.55; a load
ratio of 1.5 1.23 and 10.52. Skew limits of 60 and 90 ps built the default's
tree exactly, since the builder already balanced it to 11 ps. After global
routing a layout price of 2 gave 10.89 mW, of 4 10.78 mW, and a synthesis
price of 4 10.74 mW, against 10.75 mW at a price of 1 in both.

Before layout, the synthesized tile took 8.52 mW on ``tile_random`` with the
released script and 8.30 mW priced at 1 (15,364 cells against 14,735, 2.5%
more area), with no wire and before scan.

The top
-------

The block's layout part with the spare base's tile views standing in for the
new tile's took the top's own cells from 13.10 mW (the Release 1.0 block
after global routing) to 12.56 mW on the whole ``workload`` run: the
repeaters fell from 3.04 to 2.76 mW and the logic rebuilt by repair from 0.50
to 0.17 mW, while the register tree gained 56 buffers (1.83 to 1.92 mW).
