Release 1.5
===========

Runs
----

- r29: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
  9b1e38b, the commit whose layouts the record run r28 signed off, its
  ``build`` a link to an empty folder of its own, started at 17:38.
- r30: ``make low-power-handoff`` and then ``make release-1.5
  SIGNOFF_FLAGS=--release SIGNOFF_TILE_THREADS=4 SIGNOFF_THREADS=10`` on a
  fresh clone of commit f411cae, which holds r28's recorded figures, started
  at 18:51. Its block took the lock of r29's blocks, so that no two blocks
  ran at once.

r29 was started before r28's figures were committed, so its clone held no
recorded rows for the two Release 1.5 configurations. Its Release 1.5 tile
passed every check but ``record``, which in a release run compares the
figures with ``runs/signoff.csv``, and its Release 1.5 block, which waits for
its tile, did not run. r30 signed Release 1.5 off on a later commit with the
same layouts. No single run of all ten configurations ended in this session.

Databases
---------

Both runs rebuilt every layout from the committed files. r29 rebuilt the
eight released databases with the SHA-256 of r25 (a1d8928f, 2fbfe914,
607512ac, 577b58c6, ecf0805d, d6ef2f46, eecb4163, dcdd947b), and r29 and r30
both rebuilt the Release 1.5 tile and block with those of r28 (15281534 and
7a800bdf).

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict, release bars
     - Setup at SS, hold at FF
   * - ``cpr_tile``
     - r29
     - SIGNOFF PASS, 28 checks
     - +37.8 ps, +6.5 ps
   * - ``gibli_cpr``
     - r29
     - SIGNOFF PASS, 30 checks
     - +72.6 ps, +5.1 ps
   * - ``gibli_cpr_eco``
     - r29
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +5.5 ps
   * - ``cpr_tile_16gbd``
     - r29
     - SIGNOFF PASS, 29 checks
     - +41.1 ps, +8.9 ps
   * - ``gibli_cpr_16gbd``
     - r29
     - SIGNOFF PASS, 31 checks
     - +54.7 ps, +4.3 ps
   * - ``cpr_tile_spare``
     - r29
     - SIGNOFF PASS, 29 checks
     - +37.4 ps, +6.6 ps
   * - ``gibli_cpr_spare``
     - r29
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +6.6 ps
   * - ``gibli_cpr_restart``
     - r29
     - SIGNOFF PASS, 31 checks, run again by hand
     - +66.7 ps, +4.3 ps
   * - ``cpr_tile_low_power``
     - r29, r30
     - SIGNOFF FAIL in r29 on ``record`` alone (28 checks passed);
       SIGNOFF PASS, 29 checks, in r30
     - +39.8 ps, +10.5 ps
   * - ``gibli_cpr_low_power``
     - r30
     - SIGNOFF PASS, 31 checks
     - +42.2 ps, +12.7 ps

The project checks of Releases 1.0, 1.1 and 1.2 passed in r29 after their
sign-offs (scan, four-state, SLVT, idle power at 1.5%, Liberty, flat timing,
floorplan, hand-off constraints 20 of 20, and the proofs). Those of Release 1.3 passed after its block, with the proofs of its
routed netlists. r29 took 161 minutes and ended with exit status 2 on the
two known causes alone: the Release 1.5 tile's ``record`` and the stopped
restart sign-off. The restart's project checks, which follow its sign-off
run by hand, had not ended when this record was written. Those
of Release 1.5 ran in r30 on the fresh clone: scan, four-state, SLVT, idle
power (2.85 mW against 165.32 mW, 1.7%), flat timing, floorplan, spares,
Liberty and the proofs of both routed netlists passed, with the figures of
r28. The hand-off constraints' check, which follows the sign-offs, passed 20 of
20, and r30 ended with exit status 0 after 105 minutes.

r29's own restart sign-off waited for the block lock behind the Release 1.5
block of r30. It was stopped and run again by hand, with the same command
and 12 threads, after r30's block had taken the lock, so that Release 1.5's
block would finish first. The blocks' sign-offs took 35 to 83 minutes at 8
threads, against 20 to 25 at 12 in r25, because r29 and r30 shared the
machine, and peaked at 21.6 to 23.8 GiB.
