Gibli-CPR integration notes
===========================

Four instances of ``gibli_cpr`` are stacked in a column, one for each
subcarrier. This note gives what the chip's top level must know to place,
connect, time and test them. The ports and their behaviour are given in
Gibli-CPR interface.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS
     - The tile is a cell of its own, placed 16 times.
   * - LEF
     - Supply pins on M9, signal pins on M4 to M7 at the edges.
   * - Liberty at SS, TT and FF
     - Written in one session for each corner, from the functional
       constraints without driving cells, so that the top adds its own. The
       project's Liberty check holds them to the routed block's timing
       within 10 ps.
   * - Netlist and SPEF
     - The tiles' netlists, SPEF and views come with them, for flat timing.
   * - SDC
     - The functional and scan shift modes. They source the sign-off
       command's port budget helper, ``at_mean_arrival``.

Stacking
--------

The configuration stream and the frame sync enter on the south edge and leave
on the north edge at the same x offsets, so stacked instances connect by
abutment. Each instance adds two cycles of latency to the stream and to the
sync, so a broadcast packet followed by a sync takes effect in every instance,
each two cycles after the one below it. The
instances are told apart by the ``cfg_id`` strap on the west edge, which must
differ between them and must be static. A packet with the broadcast bit set
reaches every instance.

The west edge carries the equalizer's symbols and the returned errors, slot s
within the span of tile s, and the east edge the corrected symbols. Every
other control port sits on the west edge beside the band.

Clock and reset
---------------

``core_clk`` enters on the west edge beside the band. The block's own tree
reaches every register, the tiles' included, and the top must balance its
neighbours against the insertion delay that the block's Liberty gives at each
corner. ``rst_n`` is synchronous and must be held low for at least four
cycles. Resetting one instance alone is allowed. Its configuration outputs are
zero while it is in reset, so a reset of an instance stops the stream to the
instances above it for that time. A packet that is cut by the end of that
reset is lost for the instances above too, because they receive it without
its first bytes and drop it as a fragment.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in the functional mode
   * - ``eq_*``
     - input delay 430 ps
   * - ``err_*``
     - output delay 480 ps
   * - ``dm_*``
     - output delay 430 ps
   * - Configuration, sync, reset, ``cfg_id``, scan
     - input and output delay 530 ps

In the scan shift mode every port has 3 ns.

Power
-----

VDD and VSS are on M9 across the block, and the tiles' own pins are on M5.
The 2% static drop of the specification is shared: the tile holds 0.5% and
the block 1.5%, so the chip's grid must keep its own drop to the block's M9
pins within what the chip's budget leaves.

Test
----

Every flip-flop is a scan flop, and every clock gate takes ``scan_en`` on its
test input. The block has 52 chains: tile t's chain c is chain 3t+c, and
chains 48 to 51 belong to the top. No chain holds more than 1,000 flops.
