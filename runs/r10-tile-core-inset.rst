Tile core inside its west and east edges
========================================

The tile's core began at its west edge and ended at its east edge, so the M1
rails of its rows and their M2 straps reached the outline. The layout tool
turns supply shapes that touch the die's edge into pins, and the tile's DEF
carried VDD and VSS pins on M1 and M2 beside the M5 straps. The abstract that
the block reads has the M5 pins alone, and both sign-off runs passed, but the
project's floorplan check held the item open.

Cause and fix
-------------

The core now stands one site (0.054 µm) inside the west and east edges, as it
already stood one row inside the north and south edges and as the block's
core stands inside its outline. The rows lose two sites, and the core area
falls from 3,731.3 to 3,729.3 µm². The outline, the pins and the power grid
are unchanged. The tile was laid out again from its synthesized netlist and
signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r10
   * - Supply pin layers in the DEF
     - M1, M2, M5
     - M5
   * - Core area (µm²)
     - 3,731.3
     - 3,729.3
   * - Cell area (µm²)
     - 2,365.4
     - 2,373.5
   * - Setup slack at SS (ps)
     - +40.0
     - +37.8
   * - Hold slack at FF (ps)
     - +6.8
     - +6.5
   * - Clock latency at SS, mean (ps)
     - 263.7
     - 256.1
   * - Register spread (ps)
     - 21.3
     - 20.9
   * - IR drop
     - 0.25%
     - 0.33%
   * - Judged DRC markers
     - 0
     - 0

The whole run (``signoff run signoff/cpr_tile.toml -j 8 --record``) gave
SIGNOFF PASS with 26 checks passed and 8 not applicable. The floorplan check
now passes the item, and its row has left ``signoff/pending``. The IR drop
rose by a third while staying under its 0.5% share; the worst instance was
not compared between the two runs.
