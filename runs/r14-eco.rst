Frequency hold as an ECO on the routed block
=============================================

Release 1.1 adds the frequency hold (``CTRL`` bit 1) to the top's loop. The
change was made on the routed 1.0 block by ``make eco-route``, with the 1.0
sources and their databases left as they were, and signed off by its own
configuration, ``signoff/gibli_cpr_eco.toml``, with ``--record``.

The cone
--------

The patch changes the next state of three groups of registers and of no
other: the 32 bits of ``u_loop.frequency``, whose update gains the hold, and
the new ``u_config.shadow_freq_hold`` and ``u_config.freq_hold``. The patched
top was synthesized with the same script and constraints as 1.0 (13,101
cells against 13,159). Traced back from the D inputs of those registers to
register outputs and ports, its cones hold 276 cells, with 83 nets on their
boundary: 79 outputs of registers that the routed block already holds, the
two new registers' outputs and the two bits of ``cfg_id``. In the routed
block, the cone of the 32 frequency registers held 393 cells, of which 280
fed nothing else.

The stage
---------

The ECO stage (``flow/gibli_cpr_eco/eco.tcl``) reads the routed 1.0 block,
removes its fill, and starts an incremental global route. It copies the 276
cells under the prefix ``eco_``, joins their boundary nets to the block's nets
(an input port through its port buffer), moves the D inputs of the 32 kept
frequency registers onto the new cones, and removes the 280 cells that then
drive nothing. The two new registers are SDFH scan flops. Each takes the clock
leaf net and the scan enable of a partner register on the same clock
(``u_config.enable`` and ``u_config.shadow_enable``) and follows it in its
scan chain, which grows from 776 to 778 flops. The new cells start at the mean
of the pins that they reach and are legalized with every other cell locked.
The largest legalization move was 1.23 µm.

The copied cones come from synthesis without the layout's repair, and the
first trial missed setup by 241 ps on the placement estimate, at
``u_loop.frequency[28]``. The path ran from ``u_config.ki_sel[2]`` through the
shift of the integral and the carry chain of the 32-bit sum, 27 cells of the
smallest drive, into a hold multiplexer that drove the flop 9 fF away. The
launching register is clocked 70 ps after the frequency registers, as in
1.0. The stage therefore runs ``repair_timing`` with every other instance and
net marked do-not-touch, and legalizes the new cells again. Repair resized
the new cells, inserted 26 buffers and rebuilt some cones, which left 357
added cells and +32 ps on the global route's estimate. The touched nets lose
their wires, the incremental global route and a detailed route wire them
again, and the detailed route reached no violation in its sixth pass. The
block's own final stage then fills, extracts and writes the views.

.. image:: ../doc/images/gibli_cpr_eco_cells.png
   :width: 600
   :alt: the 357 added cells, red over the control band's placement

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed 1.0 block (r13)
     - ECO'd block (r14)
   * - Cells added, removed, moved, resized
     - 
     - 357, 280, 0, 0
   * - Nets rerouted (added, removed and changed)
     - 
     - 812
   * - Setup slack at SS (ps)
     - +72.6
     - +66.8
   * - Hold slack at FF (ps)
     - +5.1
     - +5.5
   * - Clock latency and skew (ps)
     - 442.1, 23.7
     - 442.5, 24.4
   * - Wire length (µm)
     - 461,795
     - 464,673
   * - Cell area (µm²)
     - 3,361.7
     - 3,368.8
   * - Scan chains of the top
     - 776, 776, 776, 776
     - 776, 778, 776, 776

Targets
-------

The ECO's goals were set from the cone before its first sign-off run. In the
1.0 block the layout grew the 276 synthesized cells of the frequency cone to
393, a factor of 1.42, so the copied cones were allowed 276 × 1.42 = 393
cells and the 2 new flops, 395 added cells in all. At most the whole old
cone, 393 cells, may be removed. No other cell may move.

The first derivation gave at most 300 rerouted nets: 83 boundary nets of the
new cones, about as many inputs of the old cone, the 32 data nets and the
new flops' 6 clock, enable and scan nets, about 200, with half as many again
for neighbours that the detailed router moves. The first run, with
``--only frozen,goals``, read 815, because the figure also counts every net
that the ECO adds or removes: 360 added, 285 removed and 170 changed. The
changed nets alone stayed within the first bound. The goal was derived
again on the figure's own terms: at most one added net for each added cell
(395), one removed net for each removed cell (393), and the 276 changed nets
above, 1,064 in all. The sign-off run gave 812.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - r14
   * - ``cells_added``
     - ≤ 395
     - 357
   * - ``cells_removed``
     - ≤ 393
     - 280
   * - ``cells_moved``
     - ≤ 0
     - 0
   * - ``nets_rerouted``
     - ≤ 1,064 (≤ 300 in the first derivation)
     - 812

Frozen comparison
-----------------

The ``[frozen]`` table holds ports, pins, pin order, outline, placement and
the clock tree to the routed 1.0 block. Its ``except`` list, written by
``scripts/eco_frozen.py`` from the stage's record, names the 280 removed cells
and the 2 added flops and nothing else. From the report:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 280 changes
            note: clock_tree: frozen.except allows 2 changes

Sign-off
--------

``signoff run signoff/gibli_cpr_eco.toml -j 8 --record`` gave SIGNOFF PASS
with 30 checks passed, among them ``equiv`` against the patched synthesis,
``rtl`` against the patched RTL, ``gatesim`` on both netlists, ``coverage``
(100% of lines and branches) and ``mutants`` on the patched RTL (27 of 30 and
18 of 20, every survivor of a kind that Gibli-CPR verification, Surviving
mutants, lists), and ``levels`` on the unchanged tile's run. It wrote the 15
main figures of ``gibli_cpr_eco`` to ``runs/signoff.csv``. It took 57
minutes, with 8 threads.

::

    PASS  frozen       7 of 7 items passed, 374 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  drc          3 of 3 items passed, 2917 s
    PASS  mutants      2 of 2 items passed, 3026 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=198.14 period_ns=1.0667 setup_slack_ns=0.066777 hold_slack_ns=0.005463 ...
    SIGNOFF PASS gibli_cpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project check passed on the ECO'd block with ``make eco-checks`` and
``make eco-equivalence``:

* scan shift: 52 chains, 34,738 flops, longest 778, every chain shifts its
  pattern and its complement intact;
* four-state reset: 204 cycles of the patched RTL and of the ECO's
  synthesized netlist with no unknown output;
* SLVT share: no SLVT cell;
* idle power: 2.80 mW against 182.41 mW at full load, 1.5%;
* Liberty views against the extracted block: 0.88 ps worst (SS);
* flat timing: insertion 489.1 ps and skew 33.6 ps at SS, 23.0 ps at FF,
  hold slack +4.4 ps at FF;
* floorplan: 11 of 11, the abutment of the unchanged LEF included;
* standalone hand-off constraints against sign-off: 20 of 20 items, every
  port within 0.001 ps;
* in the patched copy: the model's tests, the currency of its block and
  stack cases, the stack testbench (4 cases) and the twelve runs with the
  control assertions.

The routed netlist of the ECO'd block was also proved against the patched
RTL by the equivalence checker. Without a reset it stopped undecided at
``u_config.spacing[5]``, outside the ECO's cones: the 1.0 layout's repair
rebuilt that register's input logic into a form that is equal to the RTL only
in states that a reset reaches. Started from four cycles of ``rst_n`` low,
the proof passed, and its pass line names that assumption.

Not checked: the same routed-netlist proof was not run on the 1.0 block,
whose release checked its synthesized netlists alone.
