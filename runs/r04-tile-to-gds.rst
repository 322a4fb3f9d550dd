The tile from netlist to GDS
============================

The six-angle tile (14,735 cells, 2,062.4 µm²) was taken through the whole
layout flow and a first whole sign-off run. Signal routing was allowed on M1
to M5.

Outline and scan
----------------

The die is 197.424 × 19.44 µm. Its 70 inner rows give 3,731.3 µm² of core,
and the outer rows stay empty. Cells and taps over the core came to 59.4% at
the floorplan, after the scan swap, and to 61.7% after placement.

The scan pins sit at the west end of the control edge, between 0.88 and
2.32 µm, which is the end nearest the block's scan ports. Each of the three
chains takes a third of the flops by height, runs east through the upper half
of its band and back through the lower half, and starts and ends on the flops
nearest its own pins. The chains hold 659 flops each, and their end flops lie
within 13 µm of the pins. The scan ports' exceptions were taken out of the
tile's functional constraints, so the ports are timed against their 530 ps
budgets.

Clock tree
----------

The root clock gate is fixed in the top row under the clock pin before
placement. The tree builder was bounded to 30 ps of skew and not allowed to
copy clock gates, so that the root gate stays the only cell between the root
buffer and the gated tree. With RVT buffers the tree came out 150 ps deeper
than the planned 250 ps. Moving each stage gate to the middle of its
registers saved only 21 ps, while LVT buffers reached the plan.

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Levels
     - Latency at SS (ps)
     - Spread (ps)
     - Setup slack before repair (ps)
   * - BUFx4, x8, x12 RVT
     - 10 to 13
     - 395.2 to 408.5
     - 13.3
     - -5.2
   * - BUFx4, x8, x12 LVT
     - 8 to 11
     - 250.6 to 266.6
     - 16.0
     - +6.7

Global route
------------

The first global route had no overflow but missed setup by 19.3 ps. Its
worst path started at ``u_derotator_y.out_i[3]``, where a BUFx2 drove 26.7 fF
with a slew of 171 ps. The flow now repairs setup and hold on the routes'
estimate, legalizes, and routes again.

.. list-table::
   :header-rows: 1

   * - Global route
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - After hold repair on the placement's estimate
     - -19.3
     - -38.2
     - +5.1
     - 0
   * - Repaired on the routes' estimate and routed again
     - +27.3
     - 0
     - +9.8
     - 0

The tightest spot, near (75, 13) µm, asks 112% of what detailed routing can
fill, and 1.6% of the die lies above 100%. Detailed routing ended with no
violation in 12 s. After fill and extraction the flow read +34.0 ps of setup
slack at SS and +9.3 ps of hold slack.

Sign-off
--------

The whole run (``signoff run signoff/cpr_tile.toml -j 8``) passed 24 checks
and failed three:

* structure: ``theta[0]`` to ``theta[4]`` are read by nothing.
* drc: three markers of V0.M1.AUX.3 (V0 must be exactly as wide as M1
  across it), at (184.10, 6.88), (95.44, 1.75) and (65.95, 8.77) µm, all on
  short M1 wires that the router drew beside the cells' pins.
* record: no figures were recorded yet.

Setup slack was +42.9 ps at SS and hold slack +9.3 ps at FF. The clock
reached the registers 243.4 ps after the port at SS on average, with a spread
of 27.2 ps. The run took 14 minutes. The fixes are in r05.
