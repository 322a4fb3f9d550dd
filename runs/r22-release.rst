Release 1.3
===========

The release run took a fresh clone of the tree at 02:41, built every layout
of the five configurations of Releases 1.0 to 1.2 and of the spare base from
the committed files, and signed off all seven with the release bars. It did
not run as one clean ``make signoff``, and this record gives each step.

Steps
-----

- 02:41, commit 1a6d5d3: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14
  SIGNOFF_TILE_THREADS=3`` on a fresh clone, its ``build`` a link to a folder
  of its own. While it built the layouts, the record run's checks (r21) showed
  the three faults of the project's checks, fixed in b430109 and 76256a8 (flat
  timing, power pins, the ECO's synthesis rule). The clone was moved to
  76256a8 at 03:01, before any sign-off or project check had started. Neither
  commit changes an input of a layout.
- 03:07: the first sign-offs showed that the tiles, at 3 threads, would hold
  the blocks back, since every block waited for the tile's run. The run was
  stopped, the wait of the 1.0 and 1.1 blocks removed (fe15e43), and ``make
  signoff`` started again in the same tree at 03:09; its layouts were up to
  date and none was built again.
- 03:51: the 1.0 block failed ``levels`` and ``record``. Its power and levels
  checks read the tile's own run, which had not ended when they ran, so the
  block's power counted no tile (15.6 mW against the recorded 198.0 mW). The
  wait was right, and the make order that kept the blocks one at a time then
  held back every later block. e41f97a restores the wait and keeps the blocks
  and the releases' checks apart by locks instead.
- From 03:59 the remaining block sign-offs ran in two lanes of 7 threads,
  by the same command as the Makefile's, the second lane 13 minutes after
  the first so that their peaks did not meet: the ECO'd block and then the
  grade's block, and the 1.0 block again and then the spare base's block. The
  tree was moved to e41f97a at 04:12. Each release's project checks ran, with
  the same make targets as ``make signoff``'s, when its last sign-off had
  ended.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup at SS, hold at FF
     - Run time, threads, peak memory
   * - ``cpr_tile``
     - SIGNOFF PASS, 28 checks
     - +37.8 ps, +6.5 ps
     - 32.1 min, 3, 5.1 GiB
   * - ``gibli_cpr``
     - SIGNOFF PASS, 30 checks (second run)
     - +72.6 ps, +5.1 ps
     - 51.1 min, 7, 21.2 GiB
   * - ``gibli_cpr_eco``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +5.5 ps
     - 47.8 min, 7, 23.0 GiB
   * - ``cpr_tile_16gbd``
     - SIGNOFF PASS, 29 checks
     - +41.1 ps, +8.9 ps
     - 29.3 min, 3, 5.7 GiB
   * - ``gibli_cpr_16gbd``
     - SIGNOFF PASS, 31 checks
     - +54.7 ps, +4.3 ps
     - 52.6 min, 7, 24.3 GiB
   * - ``cpr_tile_spare``
     - SIGNOFF PASS, 29 checks
     - +37.4 ps, +6.6 ps
     - 29.3 min, 3, 5.3 GiB
   * - ``gibli_cpr_spare``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +6.6 ps
     - 53.2 min, 7, 22.7 GiB

The first run of the 1.0 block, at 12 threads beside the tile, took 40.8
minutes and peaked at 23.1 GiB. The record check passed in every run that
passed, so the figures equal those of r15, r18 and r21.

Every routed database equals the earlier ones by SHA-256: ``a1d8928f`` and
``2fbfe914`` (Release 1.0), ``607512ac`` (1.1), ``577b58c6`` and ``ecf0805d``
(1.2), and r21's ``d6ef2f46`` and ``eecb4163`` for the spare base. The GDS
files carry the time that they were written and differ for that alone.

Project checks
--------------

Each release's checks ran in the release tree at e41f97a after its last
sign-off, with the targets of ``make signoff``, one release at a time:

.. list-table::
   :header-rows: 1

   * - Release
     - Targets
     - Result
   * - 1.0
     - ``own-checks liberty-check flat-check floorplan-check handoff-check
       control-checks stack-check``
     - all passed (05:06 to 05:22)
   * - 1.1
     - ``eco-checks eco-equivalence``
     - all passed, the ECO'd netlist proved (04:47 to 05:06)
   * - 1.2
     - ``GRADE=16gbd grade-checks``
     - all passed, idle 1.9% (05:40 to 05:58)
   * - 1.3
     - ``BASE=spare spare-checks``
     - all passed, idle 1.5%, the spare check and both proofs (05:05 to 05:32 for the layout checks, 05:58 to 06:05 for the rest)

The spare base's layout checks and proofs were started at 05:05, before its
block's sign-off had ended, since they read only the layouts; its hand-off
check, which reads the sign-off run, and its RTL checks ran after. The flat
check's paths between the levels, ports and scan paths included:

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
   * - 1.3
     - +146.4, +6.3
     - +121.2, +24.3

Memory
------

Every sign-off wrote its peak resident memory over all its processes: the
tiles 5.1 to 5.7 GiB at 3 threads, the blocks 21.2 to 24.3 GiB at 7 threads
(23.1 GiB at 12), each peak in the run's first 10 minutes. Two blocks were run
side by side here, 13 minutes apart, and the machine held both; the Makefile
still keeps the blocks one at a time, since their peaks, if they met, would
need some 50 GiB.

Unchecked
---------

``make signoff`` of e41f97a was not run whole. Its run time is estimated, from
these steps, at about three and a half hours with the blocks one at a time at
12 threads.
