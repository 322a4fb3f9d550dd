First layouts of the 16.0 GBd grade
===================================

Both levels of the grade were built with ``make GRADE=16gbd`` from commit
5aed569's scripts: synthesis against the 1.0 ns constraints, the 15.0 GBd
stage scripts with SLVT cells offered to their timing repair, and the tile's
pins placed from the 15.0 GBd tile. Each level closed at its first layout,
so no setting was changed and the three attempts that the plan allowed for a
path were not needed.

Synthesis at 1.0 ns gave the tile 15,062 cells against 14,735 at 1.0667 ns,
and reported the clock met with no slack to spare on its estimate. The
tile's repair then swapped 10.6% of the cells to SLVT by the end of
placement. Repair at global route left it at
7.0%. The block's own cells reached 6.1%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile setup (ps)
     - Tile hold (ps)
     - Tile SLVT
     - Block setup (ps)
     - Block hold (ps)
     - Block SLVT
   * - placement
     - +24.6
     - +3.8
     - 10.6%
     - +64.9
     - +20.9
     - 4.9%
   * - clock tree
     - +26.2
     - -52.1
     - 10.4%
     - +52.9
     - -52.5
     - 6.1%
   * - hold repair
     - +26.0
     - +6.3
     - 10.1%
     - +52.9
     - +8.2
     - 6.1%
   * - global route
     - +22.1
     - +9.2
     - 7.0%
     - +15.4
     - +3.6
     - 6.1%
   * - routed, extracted
     - +32.5
     - +9.5
     - 7.0%
     - +39.4
     - +4.3
     - 6.1%

Against the 15.0 GBd layouts timed at 1.0 ns (r16), at sign-off's SS
corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Before, 15.0 GBd layout at 1.0 ns
     - After, sign-off of the grade (r18)
     - SLVT after
   * - Tile, worst setup
     - -28.9 ps, 138 ends miss
     - +41.1 ps
     - 7.1%
   * - Block, worst setup
     - +0.1 ps
     - +54.7 ps
     - 7.8% of the top's cells
   * - Flat, worst setup
     - -37.4 ps
     - +32.5 ps
     - 7.2% of all cells

The figures are the flow's own, with the slow and fast corners loaded; the
sign-off figures are in r18. The tile's last global route had no overflow, and the
block's left 2 edges short of a track, as in 1.0. Detailed routing ended
with no violation at either level. The tile's worst routed path now runs from the phase search's hold
line into ``u_final_rotator_y.q_sin[16]``; the derotator path that was worst
at 15.0 GBd kept more.

Flat timing of the routed block with every tile inside (``make GRADE=16gbd
flat-check``):

.. code-block:: text

   top: 3106 registers, late latency 455.0 to 493.6 ps, skew 38.6 ps
   tiles: 31632 registers, late latency 469.1 to 494.8 ps, skew 25.6 ps
   all: 34738 registers, late latency 455.0 to 494.8 ps, skew 39.8 ps
   setup slack 32.5 ps, hold slack 13.7 ps          (SS)
   hold slack 4.3 ps                                (FF)

A one-off query in the same flat session, not part of the flow, timed the
paths between the levels alone (finding R26): top to tile +199.2 ps of setup
at SS and +45.2 ps of hold at FF, tile to top +266.0 ps and +22.0 ps.

Every signal pin of the grade's placed tile stands where the 15.0 GBd tile's
stands. The DEF's PINS sections differ only in that the grade's pins are
FIXED. ``scripts/pin_table.py``, which writes the pins, stops on a PINS
section whose count does not match its entries. It was run once on such a DEF
and exited 1.
