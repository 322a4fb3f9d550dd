Sign-off of the block
=====================

The block was taken from its netlist to GDS with the planned clock tree
(r07) and the global route stage of r08, on the views and GDS of the tile
that passed its own whole run in r05. Its scan ports are timed in the
functional mode with the budget of 530 ps, without the scan exceptions that
the constraints kept until then.

Cause and fix
-------------

A first run of the timing checks failed one electrical item:

::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[18], scan_in[19], ...

These ten inputs went straight to tile pins. The other ports had a buffer
only where repair had happened to put one. The placement stage now buffers
every port, as the tile's does. The scan ports then kept +106.5 ps
(``scan_in[6]`` into ``u_tile[2]``) and +109.4 ps (``u_tile[0]/scan_out[2]``
to ``scan_out[2]``) at SS on the flow's own extraction, since the port
budgets count from the top's registers, which the tree puts after the tiles'
pins.

The first whole run then passed every check but ``record``, which wants the
block's row in the run table of figures. A second whole run with
``--record`` wrote its 15 figures to ``runs/signoff.csv`` and passed, with 29
checks passed and five not applicable (frozen, antenna, rebuilt, faults and
record), in 43 minutes. Both runs gave the same figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +69.4 ps, ``u_loop.phase[0]`` to ``u_loop.g_slot[7].theta_q[15]``
   * - Hold slack, FF
     - +7.6 ps
   * - Clock latency of the top's registers, mean at SS
     - 460.6 ps
   * - Skew of the top's registers
     - 22.5 ps
   * - Port registers from the mean, worst
     - 15.2 ps (at most 53.3)
   * - Clock slew at TT
     - 31.9 ps
   * - IR drop
     - 0.65% (at most 1.5%)
   * - Power, workload at TT
     - 198.5 mW, of which 182.6 mW in the tiles
   * - Judged DRC markers
     - 0 (133,254 stock markers in 14 rules)
   * - Placed cells, taps aside (with taps in the run table)
     - 24,873 (31,749)
   * - Cell area, taps aside (with taps)
     - 3,396.8 µm² (3,597.3 µm²)
   * - Wire, of it on M7
     - 457,522 µm, 205,736 µm

Flat timing, with each tile's routed netlist and SPEF under its instance,
gave a skew of 27.0 ps over all 34,734 registers and a largest latency of
504.7 ps at SS (``make gibli_cpr-flat``).

Not checked
-----------

* The drc deck ran on 177 of the die's 882 windows of 10 µm. No other draw
  was run.
* lvs traced the metal to the cells' and the tiles' pins and extracted no
  devices, and it did not look inside the tiles.
* Sign-off times the tiles by their Liberty views. The flat timing of the
  flow is the only look across the hierarchy, and it uses the flow's own
  extraction, not sign-off's.
* The floorplan check passes with one listed miss, the tile's supply pins,
  which also have shapes on M1 and M2 at the tile's west and east edges.
  That is the tile flow's to mend.
