Number of test angles
=====================

The number of test angles sizes the tile. The first synthesis ran at the
planned four angles, and the count then chose the setting that comes nearest
to the planned 24,000 tile cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Test angles
     - Tile cells
     - Tile registers
     - Tile area (µm²)
     - Top cells
     - Top registers
     - Top area (µm²)
   * - r01
     - 4
     - 12,103
     - 1,685
     - 1,691.6
     - 9,900
     - 2,368
     - 1,497.9
   * - r03
     - 6
     - 14,735
     - 1,977
     - 2,062.4
     - 13,103
     - 3,102
     - 1,974.9

Six angles, the largest setting, comes nearest, and ``TEST_ANGLES`` is now 6.
The tile stays about 9,000 cells below the estimate because the product
stages share more than the estimate allowed for: each pair of offsets at ±m
uses one set of four products, and the zero offset needs none. The tile's
outline is therefore sized from the synthesized area at 60% utilization, not
from the estimate (see Gibli-CPR floorplan).

The top grows with the angles as well, since every angle adds 16 distance
registers and a block-sum adder tree. Both levels stay under the specification's
cell counts (48,000 for the tile, 32,000 for the top's own cells).
