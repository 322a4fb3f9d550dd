Wire estimate of the block
==========================

The first placement of the block on the routed tile, with the band of
21.6 µm, used the kit's wire values, which average the lower layers
(32 Ω/µm). Repair then buffered the nets between the band and the tiles as if
they ran on M2 and M3: it found 2,917 long wires and inserted 9,763
buffers in 2,926 nets, and 8,288 more in the design repair (the log lines
are kept with the tools' notes).

These nets cross the tiles, and over a tile only M6 and M7 are free, since
the tile routes on M1 to M5. M6 and M7 have 12 to 13 Ω/µm, so the estimate
overstated the wire resistance of the long nets by a factor of about 2.6.
Of 29,679 cells (taps aside), 15,538 were buffers: 5,441 in the channels
between tiles and 4,762 in the band. The worst path, from the distance
registers to the first block-sum stage, ran through sixteen buffers.

The block's stages now estimate signal and clock wires with the values of M6
and M7, and route signals on M2 to M7. The estimate was then checked at
global route, where the routed layers count: setup slack was +22.5 ps before
repair at that stage and +65.1 ps after it, with no overflow (see the global
route record).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Buffers
     - Cells
     - Area (µm²)
   * - Kit's average wire values
     - -12.2
     - -73.1
     - 15,538
     - 36,555
     - 4,118.2
   * - M6 and M7 wire values
     - +65.5
     - 0
     - 10,961
     - 31,741
     - 3,544.2

Cells include the 6,876 taps, most of them in the west and east strips, where
every row beside a tile is short. The top's own cells, taps aside, stay under
the limit of 32,000.
