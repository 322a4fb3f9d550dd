Repair at the block's global route
==================================

The block's first global route, after the clock tree and hold repair, had no
overflow and used 12.3% of the tracks. On its estimate setup slack was
+22.5 ps and hold slack +3.8 ps at FF, and no slew, capacitance or fanout
limit was broken. The stage then repaired the design as the tile's flow does,
and the repair took the block apart. It inserted 49,019 buffers in 47,486
nets, warned that 1,109 pins of the tiles could see coupling from switching
neighbours, then removed 37,346 buffers, and the next global route ended
with 82 gcell edges of overflow (the log lines are kept with the tools'
notes).

The design repair buffers nets into and over the tiles against crosstalk from
neighbouring wires, which no limit of the block asks for. Setup repair then
removed most of those buffers, but the cells that stayed filled the second
global route to 82 gcell edges of overflow and lost 190 ps of setup.

Without the design repair, hold repair with the margin of 5 ps that the
stage after the tree uses had a single end under the margin (+3.8 ps), yet it
padded 3,816 ends for a gain of 3.3 ps. With a margin of 0 it still padded
3,439 ends that it took as too narrow for coupling and variation.

The stage now runs no design repair, and repairs hold with a margin just
under zero, which mends misses alone. The margin of 5 ps is spent once,
after the tree, on the placement's estimate.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (edges)
     - Cells
     - Area (µm²)
   * - Design repair, hold margin 5 ps
     - -124.3
     - -1,591.1
     - -19.3
     - 82
     - 47,291
     - 4,989.0
   * - No design repair, hold margin 5 ps
     - +64.7
     - 0
     - +8.0
     - 0
     - 35,616
     - not read
   * - No design repair, hold margin 0
     - +65.3
     - 0
     - +7.7
     - 0
     - 35,239
     - not read
   * - No design repair, hold margin just under 0
     - +65.1
     - 0
     - +2.6
     - 0
     - 31,800
     - 3,610.8

The detailed route of the last global route ended with no violation in
11 s. Hold at FF is thin after extraction (+1.2 ps in the block and flat);
sign-off times it again at each corner alone.
