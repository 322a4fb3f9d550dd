Release 1.3, one clean release run
==================================

Cause
-----

The release run r22 signed off all seven configurations, but not in one
clean ``make signoff``: its block sign-offs and release checks were run by
hand after the fault of the make order that e41f97a fixed, so the release's
own command had not been seen to run whole, and its run time was an
estimate.

Run
---

- Command: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12
  SIGNOFF_TILE_THREADS=5``, under ``/usr/bin/time -v``, on a fresh clone of
  commit 25df2aa, its ``build`` a link to an empty folder of its own. Commit
  25df2aa differs from e41f97a, which Release 1.3 names, in documents and run
  records only, so every input of a layout, a sign-off and a project check
  is that of e41f97a.
- Started 07:19:14 and ended 09:11:23 on 2026-12-21: 112 minutes 9 seconds,
  exit status 0, against the aim of 4 hours. No step was run by hand and the
  tree was not touched while it ran.
- The machine was a new one, with 15 cores and 47 GiB, like that of r22, and
  nothing else ran on it while the run ran. Its
  blocks took 19 to 21 minutes at 12 threads, where r22's took 41 at 12 and
  48 to 53 at 7, so this run's time is that of this machine.

Timeline
--------

- 07:19 to 07:32: the layouts of all seven configurations from the committed
  files, with the ECO's copy of the sources, the grade's designs and the
  spare base's starts and insertion.
- 07:32 to 07:44: the three tiles side by side at 5 threads each.
- 07:44 to 09:05: the four blocks one at a time under the block lock, at 12
  threads, in the order 1.0, 1.1, 1.3, 1.2 in which make reached them.
- Each release's project checks started when its last sign-off ended, one
  release at a time under the checks lock: 1.0 from 08:03, 1.1 after it, 1.3
  after that and 1.2 from 09:05 to the end.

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
     - 11.4 min, 5, 5.43 GiB
   * - ``gibli_cpr``
     - SIGNOFF PASS, 30 checks
     - +72.6 ps, +5.1 ps
     - 18.7 min, 12, 23.91 GiB
   * - ``gibli_cpr_eco``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +5.5 ps
     - 20.0 min, 12, 24.55 GiB
   * - ``cpr_tile_16gbd``
     - SIGNOFF PASS, 29 checks
     - +41.1 ps, +8.9 ps
     - 11.6 min, 5, 6.28 GiB
   * - ``gibli_cpr_16gbd``
     - SIGNOFF PASS, 31 checks
     - +54.7 ps, +4.3 ps
     - 20.7 min, 12, 24.60 GiB
   * - ``cpr_tile_spare``
     - SIGNOFF PASS, 29 checks
     - +37.4 ps, +6.6 ps
     - 11.5 min, 5, 5.49 GiB
   * - ``gibli_cpr_spare``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +6.6 ps
     - 20.8 min, 12, 24.22 GiB

A run time is that of the sign-off folder, from its first file to its
report. The peak is that of all the run's processes, which the Makefile's
memory probe writes beside each folder. A block's probe starts when make
reaches the block and so also counts its wait for the block lock; less that
wait, each block peaked 2.8 to 4.0 minutes into its run. The record check
passed in every configuration that has one, so the figures equal those of
r15, r18 and r21. The mutant check of the three tiles caught 30 of 30 (all)
and 20 of 20 (control), and each block 27 of 30 and 18 of 20, every survivor
of a kind listed in the verification plan (Surviving mutants).

Every routed database equals the earlier ones by SHA-256: ``a1d8928f`` and
``2fbfe914`` (Release 1.0), ``607512ac`` (1.1), ``577b58c6`` and ``ecf0805d``
(1.2), and ``d6ef2f46`` and ``eecb4163`` (1.3).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Release
     - Targets
     - Result
   * - 1.0
     - ``own-checks liberty-check flat-check floorplan-check handoff-check
       control-checks stack-check``
     - all passed; idle 2.80 mW against 182.39 mW (1.5%)
   * - 1.1
     - ``eco-checks eco-equivalence``
     - all passed; the ECO'd routed netlist proved equivalent; idle 1.5%
   * - 1.2
     - ``GRADE=16gbd grade-checks``
     - all passed; idle 3.74 mW against 196.13 mW (1.9%)
   * - 1.3
     - ``BASE=spare spare-checks``
     - all passed; both routed netlists proved equivalent; idle 1.5%; the
       spare check 208 spares in 16 modules in the tile (1.26%) and 585 in
       65 in the top (2.40%), least reach margins 4.8 µm and 2.4 µm

The flat check's paths between the levels:

.. list-table::
   :header-rows: 1

   * - Release
     - Top to tile, setup SS, hold FF (ps)
     - Tile to top, setup SS, hold FF (ps)
     - Worst flat setup SS, hold FF (ps)
   * - 1.0
     - +146.3, +6.3
     - +121.3, +24.4
     - +29.3, +3.1
   * - 1.1
     - +146.3, +6.3
     - +121.3, +24.3
     - +29.3, +4.4
   * - 1.2
     - +64.0, +16.5
     - +106.3, +22.0
     - +32.5, +4.3
   * - 1.3
     - +146.4, +6.3
     - +121.2, +24.3
     - +28.7, +4.4

Figures before and after
------------------------

Every figure of a layout or sign-off equals r22's; the run time fell from
r22's steps over some 3 hours 25 minutes, with stops and steps run by hand,
to 112 minutes in one command, on a faster machine.

Excerpt
-------

The verdict lines and memory probe lines of the run's log::

    SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_tile_16gbd: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gibli_cpr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gibli_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gibli_cpr_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gibli_cpr_16gbd: 31 passed; not applicable: antenna, rebuilt, faults
    peak_memory: gibli_cpr 23.91 GiB at 2.8 of 18.9 min

Left open
---------

- The time of 112 minutes was measured on one machine once. On r22's
  machine, whose block took 41 minutes at 12 threads, the four blocks one at
  a time would take about 2 hours 45 minutes, an estimate within the 4 hours
  but closer to it.
- The blocks still run one at a time. With peaks of 24 to 25 GiB in their
  first minutes, two side by side would fit 47 GiB only when their peaks do
  not meet, which the Makefile does not arrange.
