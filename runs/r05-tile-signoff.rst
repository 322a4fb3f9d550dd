Routing layers and sign-off of the tile
=======================================

The three items that failed in r04 were mended, and the tile passed a whole
sign-off run.

Cause and fix
-------------

The V0.M1.AUX.3 markers lay on M1 wires of the router's, a few tracks long,
that joined a cell's pin where its V0 meets it. M1 widened there beyond the
V0. Global routing had no M1 capacity to begin with, so signal routing now
starts at M2, as in the kit's stock flow, and the router draws no M1 at all.
The pins stay on M1 and are reached by V1.

The five lowest bits of ``theta`` are unread by design, since sincos rounds
the phase to its top 11 bits (``(p + 32) >> 6``). They are listed under
``[[allow]]`` in the tile's sign-off configuration with that reason.

The run with ``--record`` wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04, M1 to M5
     - r05, M2 to M5
   * - M1 wire (µm)
     - 115
     - 0
   * - Judged DRC markers
     - 3
     - 0
   * - Stock DRC markers, rules
     - 11,705, 12
     - 11,268, 9
   * - Wire (µm)
     - 67,277
     - 65,993
   * - Setup slack at SS (ps)
     - +42.9
     - +40.0
   * - Hold slack, worst corner (ps)
     - +9.3 (FF)
     - +6.8 (FF)
   * - Clock latency at SS, mean (ps)
     - 243.4
     - 263.7
   * - Register spread (ps)
     - 27.2
     - 21.3
   * - Port registers from the mean (ps)
     - 21.3
     - 16.7
   * - Clock slew at TT (ps)
     - 32.4
     - 25.5
   * - IR drop
     - 0.32%
     - 0.25%
   * - Power (mW)
     - 11.29
     - 11.41
   * - Cells and taps over the core
     - 63.9%
     - 63.7%

The flow's own figures of r05, from ``build/cpr_tile/reports``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (µm²)
     - Utilization
     - Setup slack (ps)
     - Hold slack (ps)
   * - Floorplan
     - 15,127
     - 2,217.9
     - 59.4%
     - ideal clock
     - ideal clock
   * - Placement
     - 16,055
     - 2,300.8
     - 61.7%
     - +34.6
     - ideal clock
   * - Clock tree
     - 16,143
     - 2,318.3
     - 62.1%
     - +28.2
     - -37.9
   * - Hold repair
     - 16,548
     - 2,351.2
     - 63.0%
     - +28.2
     - +6.7
   * - Global route
     - 16,812
     - 2,376.8
     - 63.7%
     - +24.1
     - +8.0
   * - Final, extracted
     - 16,812
     - 2,376.8
     - 63.7%
     - +31.6
     - +6.6

Sign-off
--------

Only the changed checks were run again first (structure, drc, lvs and
routing, all passing), and then the whole run with ``--record``, which
passed 26 checks in 13 minutes and left 8 not applicable. A rerun of the
flow then streamed the GDS anew from the same DEF, and the GDS, which holds
the time it was written, no longer matched the run. The GDS is now streamed
again only when its inputs change, and a second whole run on it gave the
same figures and verdict in 12 minutes. The worst setup path runs from
``g_distance[2].u_distance.g_component[3].magnitude[4]`` to
``g_distance[2].u_distance.distance[10]``. The worst hold path ends on a
scan input, ``u_derotator_y.q_sin[17]``, at FF. On the flow's own extraction
at SS the scan ports keep +286 ps (``scan_in``) and +259 ps (``scan_out``)
of their functional budgets.

Not checked
-----------

* The drc deck ran on 36 of the die's 40 windows of 10 µm. A second draw
  (``--only drc --seed 2``) passed as well, but whether the two draws cover
  all 40 windows was not read.
* ASAP7 has no antenna rules, so the antenna check is not applicable.
* lvs traces the metal to the cells' pins and extracts no devices.
* The views (abstract, Liberty at SS, TT and FF, netlist and SPEF) are
  judged only where the block uses them.

Scan exceptions of the block
----------------------------

The block was placed with these views and without its scan exceptions. Its
placement then missed ``scan_out[43]`` by 11.2 ps: the path leaves
``u_tile[14]/scan_out[1]`` at 154.5 ps and crosses to the band through ten
BUFx2 from repair. The block's own logic missed by 12.2 ps in the same run,
so its constraints keep the scan exceptions until its scan outputs meet
their budget.
