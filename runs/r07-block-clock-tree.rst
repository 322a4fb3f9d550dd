Clock tree of the block
=======================

The tree builder, run alone on the whole clock, took the tiles' insertion
delay from their timing view and balanced the top's registers against it.
It hung the sixteen tile clock pins on three leaf buffers, with six, six and
four tiles each, on nets that run up to about 140 µm along the column. On the
placement's estimate the tile pins then lay 9 ps apart (late).

The planned tree replaces the tile side: a trunk buffer at the port, one wire
to the middle of the band, and a binary tree of BUFx12 cells down to one
buffer for each pair of tiles, placed by script in the channels. The builder
still makes the register tree, with the tile pins taken off for its run, and
BUFx2 cells ahead of its root delay the registers until their median latency
reaches the mean tile pin arrival plus the tile's insertion delay of 266 ps
(the middle of the view's clock tree paths at the pin's slew). On the
estimate the tile pins then lay within 4 ps of each other. Six RVT delay
buffers were needed at first, and eight LVT ones in the end.

Both trees were routed and timed flat, with each tile's routed netlist and
SPEF under its instance (``make gibli_cpr-flat``). The builder's tree was run
on the placement before the port buffers were added, with the same later
stages.

.. list-table::
   :header-rows: 1

   * - Flat, late latencies (ps)
     - Builder alone
     - Planned, RVT delay
     - Planned, LVT delay
   * - Top's registers at SS
     - 445.2 to 466.6
     - 478.1 to 501.9
     - 479.8 to 504.7
   * - Tiles' registers at SS
     - 458.8 to 486.9
     - 477.0 to 503.0
     - 477.7 to 503.8
   * - Skew over all registers at SS
     - 41.7
     - 26.0
     - 27.0
   * - Largest latency at SS
     - 486.9
     - 503.0
     - 504.7
   * - With the derates, earliest to latest at SS
     - 94.9
     - 85.7
     - 86.7
   * - Top's registers at FF
     - 265.3 to 276.3
     - 269.5 to 288.9
     - 277.6 to 297.2
   * - Tiles' registers at FF
     - 269.2 to 291.2
     - 281.4 to 303.6
     - 281.9 to 304.7
   * - Skew over all registers at FF
     - 25.8
     - 34.1
     - 27.1
   * - Flat hold slack at FF
     - +6.6
     - +6.6
     - +6.6

All three meet the limits of 100 ps of skew and 600 ps of latency. The
planned tree is kept, since it puts the top's registers on the tiles'
registers at SS, where the builder left them 14 to 20 ps early, and every
tile pin sits behind the same five buffers. With RVT delay buffers, whose
delay falls further from SS to FF than the tiles' LVT trees, the top's
registers came 12 to 15 ps before the tiles' at FF. LVT delay buffers track
the tiles at both corners, and the block ended with 330 fewer cells, most of
them hold buffers.
