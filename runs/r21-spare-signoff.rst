Sign-off of the spare base
==========================

``make BASE=spare spare-signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=13`` on
commit 6614cbc's tree (the layouts of r20's final grid), in 79 minutes. Both
sign-offs passed and wrote their figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS, hold at FF
     - Cells added, removed, moved; nets rerouted
     - Run time, peak memory
   * - ``cpr_tile_spare``
     - SIGNOFF PASS, 28 checks
     - +37.4 ps, +6.6 ps
     - 224, 0, 0; 40
     - 11.3 min, 8.4 GiB
   * - ``gibli_cpr_spare``
     - SIGNOFF PASS, 30 checks
     - +66.8 ps, +6.6 ps
     - 650, 0, 0; 110
     - 36.3 min, 25.0 GiB

``frozen`` held ports, pins, pin order, outline, placement, clock tree and
netlist at both levels, with the spares excepted (16 flops and 224 cells in
the tile, 65 and 650 in the top). Power at full load is 11.41 mW for the tile
and 198.16 mW for the block (Release 1.1: 11.41 and 198.14), and the IR drop
on VDD 0.33% and 0.64%, as in Release 1.1. The mutants, coverage, equiv, rtl
and drc results are those of Release 1.1.

The block's memory over its run, sampled every 30 seconds beside the
sampler's own peak, rose to 25 GiB between its 3rd and 11th minutes, while its
timing sessions ran, and stayed between 10 and 16 GiB after. Two blocks side by
side could reach 50 GiB, over the machine's 47, and one started after the
other's peak would still meet it at some 40 GiB with a tile's 8 GiB beside
them, so ``make signoff`` runs the blocks one at a time.

Project checks
--------------

The checks that followed (``spare-checks``) passed for scan (3 and 52
chains), SLVT (0%), Liberty (0.88 ps), floorplan (11 of 11), hand-off
constraints (20 of 20, 0.001 ps) and the spare check, and the proofs of both
routed netlists against the RTL of their starts passed, each from a reset
(eqcheck, 4 minutes 44 seconds for both). Three checks failed on faults of
their own, which the spares were the first to show:

- Flat timing could not run: the spare flops have no clock arrival, so the
  top's latency read ``-inf`` and its skew ``inf``. ``flow/gibli_cpr/flat.tcl``
  now leaves registers without an arrival out of latency and skew and prints
  their count (321, that is 16 × 16 + 65).
- Idle power could not run: 998 of the top's 82,617 pins had no activity, over
  the 1% that the check allows. The router's timer reads the net of an open pin
  as ``NULL`` and not as empty, so ``scripts/power.tcl`` counted the spares'
  open outputs as connected and unread (one a spare: 208 in the tile, 585 in
  the top). It now skips both. The top's unread pins fell to 280 of 81,899.
- The four-state check stopped on a make rule: the spare base reads the
  ECO's synthesized netlist, and the ECO's synthesis rule took the top's
  sources with the ECO's folder put in front twice. ``tools/eco.mk`` now takes
  them either way.

All three ran again on the same layouts after the fixes (commits b430109 and
76256a8) and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - latency 489.1 ps at SS, skew 33.6 and 23.0 ps, setup +28.7 ps at SS,
       hold +4.4 ps at FF; top to tile +146.4 and +6.3 ps, tile to top +121.2
       and +24.3 ps
   * - Idle power
     - 2.80 mW against 182.43 mW, 1.5%
   * - Four-state
     - no unknown output after reset in the RTL and the netlist

The spare check:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares, ties, share
     - Least margin against the reach
     - Largest distance, spare flop to logic flop
   * - Tile
     - 208, 16, 1.26%
     - 4.8 µm (SDFHx1)
     - 1.7 µm
   * - Top
     - 585, 65, 2.40%
     - 2.4 µm (BUFx2)
     - 78.7 µm

Leakage from ``make leakage``: the tile 6.90 µW at TT and 71.72 µW at SS
(Release 1.1: 6.88 and 71.45), the top's own cells 9.79 and 107.61 µW (9.72 and
106.75), so the block with its tiles 120.2 and 1,255.2 µW (119.8 and 1,249.9).

CI on a fresh clone of 1a6d5d3 with an empty ``HOME``, on a machine loaded by
the release run r22 and these checks: 18 passed, 0 failed, in 18 minutes 11
seconds; the block's mutant check took 1,085 s of it and the spare base's
early checks 273 s.
