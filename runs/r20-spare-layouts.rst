First layouts of the spare base
===============================

The spares were inserted into the routed Release 1.0 tile and the routed
Release 1.1 block with ``make BASE=spare`` (``flow/spare/insert.tcl``). The
insertion removes the fill, holds every placed cell, places each module at its
anchor, lets detailed placement move the module's cells into the nearest free
sites, routes the tie nets incrementally and hands the result to the level's
released final stage. The tile took 11 s and the block 90 s on 8 threads, and
detailed routing ended with no violation at either level.

First layouts
-------------

The first grid put 16 modules of 13 spares in the tile and 72 modules of nine
in the top, four to each band of top rows, for a reach of 39 µm. The review of
the plan (Design review, R30 to R37) then showed that the reach rested on the
wrong driver: the full adder's outputs (30.25 kΩ at SS for FAx1 RVT) are far
weaker than the INVx1 that the plan took. The reach is now derived for every
logic master from its own output, with 15% of the period for a fix's wires, and
the grid adds modules beside the cells that it leaves beyond their reach. The
tile's grid of 16 modules already covered every cell. The top's regular grid
went down to two anchors a band, and 29 modules beside its adders made 65. The
tile was left as it was, and the block was inserted again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block, first (72 modules)
     - Block, final (65 modules)
   * - Cells added with their ties
     - 224
     - 720
     - 650
   * - Largest move from an anchor
     - 4.30 µm
     - 3.83 µm
     - 5.40 µm
   * - Setup, hold in the final stage's report (ps)
     - +28.7, +6.3 (start +29.3, +6.2)
     - +55.4, +6.5 (start +55.4, +6.5)
     - +55.4, +6.5
   * - Least margin against the reach, spare check
     - 4.8 µm (SDFHx1)
     - not run with the final reach
     - 2.4 µm (BUFx2)
   * - Largest distance from a spare flop to a logic flop
     - 1.7 µm
     - 
     - 78.7 µm

Trial sign-off
--------------

Both first layouts went through a whole sign-off run without ``--record``,
the tile at 6 threads and the block at 8 beside it, on a machine loaded by
other work.

- The tile passed 27 checks, with setup +37.4 ps at SS and hold +6.6 ps at FF
  (Release 1.0: +37.8 and +6.5). ``frozen`` failed only because its
  ``except`` list named ``FILLER_*``, which matched no change: sign-off does not
  count the fill, so the list now names ``spare_*`` alone. ``record`` failed for
  want of a row.
- The block passed 27 checks, among them ``frozen`` (72 flops and 720 cells
  excepted), ``equiv``, ``rtl``, ``drc`` and ``mutants``, with setup +66.8 ps
  and hold +6.8 ps. ``power``, ``ir`` and ``levels`` stopped because the tile's
  report did not exist yet when they started, since the two ran side by side,
  and ``record`` failed for want of a row.
- The block's run took 58 minutes and peaked at 25.35 GiB of resident memory
  over all its processes, 11 minutes in (``scripts/peak_memory.py``). Two
  blocks side by side would not fit in the machine's 47 GiB, so the release
  run takes the blocks one at a time and the tiles beside them.

Cross-level paths
-----------------

The flat timing now reports the paths between the levels at every run. On the
routed Release 1.0 block through ``make flat-check``, and on the Release 1.1
and 1.2 blocks by the same script run by hand:

.. list-table::
   :header-rows: 1

   * - Release
     - Top to tile, setup SS, hold FF (ps)
     - Tile to top, setup SS, hold FF (ps)
   * - 1.0
     - +146.3, +6.3
     - +121.3, +24.4
   * - 1.1
     - +146.3, +6.3
     - +121.3, +24.3
   * - 1.2
     - +64.0, +16.5
     - +106.3, +22.0

The earlier query of the grade (r17: +199.2 and +45.2 ps into the tiles, +266.0
and +22.0 ps out) timed register to register only, and gives these figures
again when limited so. The groups now include the ports, and the worst setup
path of both is a scan path (``scan_in[45]`` into ``u_tile[15]``'s scan input,
and ``u_tile[15]`` out to ``scan_out[46]``), which the timer checks although
``scan_en`` is held low. For output ports the router's timer gave 55 ps less
slack than OpenSTA, as for the hand-off constraints (tools/README.rst), so
the figures err on the safe side.

The lost proof file
-------------------

The tile's mutant check that lost its proof file in an earlier CI run on a
loaded machine was traced with ``strace``. A run writes nothing outside its
``--out`` folder but yosys's history under ``HOME`` and unique temporary files,
and two configurations run at once, each with its own folder, both passed.
The run locks its folder, so a second run on the same folder is refused,
but the lock is the file inside it: when the folder is deleted and made
again, a second run gets in. The failed run's folder held crash records and a
proof file written by another process, and its log ended twice, so two CI
runs were working in one tree, most likely because the tree was cloned again
while an earlier run in it still ran. The sign-off command was not at fault.
``scripts/ci.sh`` now holds a lock outside the tree for its whole run and
refuses a second run in the same tree, and every sign-off of ``make signoff``
has a folder of its own.
