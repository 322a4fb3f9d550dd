Timing budget of the 16.0 GBd grade
===================================

Before the grade's first layout, the setup ends of r15's sign-off runs of the
routed 15.0 GBd tile and of the ECO'd block were re-based from 1.0667 to
1.0 ns with ``scripts/grade_budget.py``, which reads a run's
``timing/func/SS/sta.tsv``. Nothing was timed anew: a setup slack moves by
exactly the change of period, since the port budgets are fixed, the
uncertainty and derates do not scale and no path has a multicycle. The plan
(Floorplan, 16.0 GBd grade) is built on these figures.

.. code-block:: text

   group        unit                           ends  worst_ps  at_new_ps   miss
   reg2reg      u_derotator_x                   176      37.8      -28.9     13
   reg2reg      u_candidates_x                  592      40.9      -25.8     17
   reg2reg      u_error_rotator_y               167      41.3      -25.4     16
   reg2reg      u_candidates_y                  592      47.0      -19.7     50
   total 4129 setup ends, 138 miss at 1.0000 ns

   reg2reg      u_loop                         1613      66.8        0.1      0
   in2reg       u_config                         29      94.0       27.3      0
   total 9335 setup ends, 0 miss at 1.0000 ns

The flat figure comes from r15's flat check of the ECO'd block, whose worst
path (+29.3 ps at 1.0667 ns) is the tile's own worst path, so it stands at
-37.4 ps at 1.0 ns. 257 tile ends kept less than the repair's 10 ps target
plus 66.7 ps, and are the ends that the grade's repair was expected to act on.

.. list-table::
   :header-rows: 1

   * - Group
     - At 1.0667 ns (ps)
     - At 1.0 ns (ps)
   * - Tile, worst end
     - +37.8
     - -28.9
   * - Block, worst end
     - +66.8
     - +0.1
   * - Flat, worst end
     - +29.3
     - -37.4

The script stops on a table without a period or setup ends and on a line it
can't read. It was run once on a table with an unreadable slack and exited 1
with the line's number.
