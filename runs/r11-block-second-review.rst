Block after the second review
=============================

The top's configuration and control changed for findings R11, R13 and R14
of the design review (commit f347e06), and the block was taken from its new
netlist to GDS on the views and GDS of the tile of r10. The scripts of the
block did not change.

Synthesis and layout
--------------------

The top synthesized to 13,175 cells, 3,104 of them registers, against 13,205
and 3,102 before. The two new registers are the sync's commit stage and the
held enable request. Synthesis estimated a miss of 4 ps on a path of the
search's offset registers, and the layout met the clock with margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - Setup slack at SS (ps)
     - +69.4, ``u_loop.phase[0]`` to ``u_loop.g_slot[7].theta_q[15]``
     - +72.6, ``u_loop.frequency[0]`` to ``u_loop.g_slot[11].theta_q[15]``
   * - Hold slack at FF (ps)
     - +7.6
     - +5.1, ``eq_valid`` to ``u_control.valid_q1``
   * - Clock latency of the top's registers, mean at SS (ps)
     - 460.6
     - 442.1
   * - Skew of the top's registers (ps)
     - 22.5
     - 23.7
   * - Port registers from the mean, worst (ps)
     - 15.2
     - 12.1
   * - Clock slew at TT (ps)
     - 31.9
     - 35.0
   * - IR drop
     - 0.65%
     - 0.64%
   * - Power, workload at TT (mW)
     - 198.5
     - 198.0
   * - Judged DRC markers
     - 0
     - 0
   * - Placed cells, taps aside
     - 24,873
     - 24,292
   * - Cell area, taps aside (µm²)
     - 3,396.8
     - 3,361.7
   * - Wire, of it on M7 (µm)
     - 457,522, 205,736
     - 461,795, 196,685
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Sign-off
--------

The whole run with ``--record`` passed every check but one:

::

    FAIL  design       13 of 14 items passed, 50 s
            fail bench/runs: 15 runs (at most 12)

The four cases of the review had been added as runs of their own. The
testbench now plays a list of cases in one run, each from its own reset, and
the 15 block cases stand in 11 runs. The design and bench checks then passed
alone (14 of 14 items). The run's figures, which the change of runs does not
touch, were written to ``runs/signoff.csv``. The verdict for this layout is
that of the clean rebuild in r12.

The project's own checks on the routed layouts all passed. Flat hold at FF is
+3.1 ps, against +6.6 ps in r09, at the same input path as the block's own
worst hold. Flat skew is 33.6 ps at SS.

Not checked
-----------

* The drc deck ran on the sign-off tool's sample of windows, as in r09.
* lvs traced metal only and did not look inside the tiles.
