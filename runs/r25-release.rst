Release 1.4
===========

Run
---

- Command: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12
  SIGNOFF_TILE_THREADS=5``, under ``/usr/bin/time -v``, on a fresh clone of
  commit 819a89c, its ``build`` a link to an empty folder of its own.
- Started 11:36:47 and ended 14:07:51 on 2026-12-21: 151 minutes 4
  seconds, exit status 0, against the aim of 4 hours. No step was run by
  hand and the tree was not touched while it ran.
- The machine was a new one with 15 cores and 47 GiB. Its
  blocks took 20 to 25 minutes at 12 threads, against 19 to 21 in r23.

Timeline
--------

- 11:37 to 11:53: the layouts of all eight configurations from the committed
  files, the restart's mapping and incremental route among them.
- 11:53 to 12:07: the three tiles side by side at 5 threads each.
- 12:07 to 14:01: the five blocks one at a time under the block lock, at 12
  threads, in the order 1.0 (to 12:29), 1.1 (12:51), 1.3 (13:16), 1.4
  (13:36) and 1.2 (14:01).
- Each release's project checks followed its last sign-off under the checks
  lock. Those of 1.4 ran from 13:36 to 13:50, and those of 1.2 ended the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars
     - Setup at SS, hold at FF
     - Mutants caught, all and control
     - Peak memory
   * - ``cpr_tile``
     - SIGNOFF PASS, 28 checks
     - +37.8 ps, +6.5 ps
     - 30 of 30, 20 of 20
     - 5.46 GiB
   * - ``gibli_cpr``
     - SIGNOFF PASS, 30 checks
     - +72.6 ps, +5.1 ps
     - 27 of 30, 18 of 20
     - 23.14 GiB
   * - ``gibli_cpr_eco``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +5.5 ps
     - 27 of 30, 18 of 20
     - 24.83 GiB
   * - ``cpr_tile_16gbd``
     - SIGNOFF PASS, 29 checks
     - +41.1 ps, +8.9 ps
     - 30 of 30, 20 of 20
     - 6.10 GiB
   * - ``gibli_cpr_16gbd``
     - SIGNOFF PASS, 31 checks
     - +54.7 ps, +4.3 ps
     - 27 of 30, 18 of 20
     - 23.54 GiB
   * - ``cpr_tile_spare``
     - SIGNOFF PASS, 29 checks
     - +37.4 ps, +6.6 ps
     - 30 of 30, 20 of 20
     - 5.34 GiB
   * - ``gibli_cpr_spare``
     - SIGNOFF PASS, 31 checks
     - +66.8 ps, +6.6 ps
     - 27 of 30, 18 of 20
     - 24.80 GiB
   * - ``gibli_cpr_restart``
     - SIGNOFF PASS, 31 checks
     - +66.7 ps, +4.3 ps
     - 28 of 30, 20 of 20
     - 17.91 GiB

The record check passed in every configuration that has one, so the figures
equal those of r15, r18, r21 and r24. The restart's figures repeat r24's to
the last digit: 35 nets rerouted, 198.16 mW, 465,429 µm of wire. Its mutant
draw, from ``cpr_config`` and ``gibli_cpr`` alone, put one mutant in the
restart's logic (the armed bit's load condition stuck at 1), which the
``restart`` case caught. Its two survivors change no output (Gibli-CPR
verification, Surviving mutants).

Every routed database equals the earlier ones by SHA-256: ``a1d8928f`` and
``2fbfe914`` (Release 1.0), ``607512ac`` (1.1), ``577b58c6`` and ``ecf0805d``
(1.2), ``d6ef2f46`` and ``eecb4163`` (1.3). The restart's is ``dcdd947b``,
the same as in the working build made from 8cff339.

Project checks
--------------

Every project check passed for every release. Those of 1.4 (``make
restart-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan
     - 52 chains of the block shift intact, the longest 779 flops; 3 of the tile
   * - Four-state
     - no unknown output after reset in the RTL and the netlist
   * - SLVT
     - 0% at both levels
   * - Idle power
     - 2.80 mW against 182.43 mW (1.5%)
   * - Liberty
     - 0.88 ps worst, 6 views
   * - Flat timing
     - latency 489.1 ps at SS, skew 33.4 and 22.9 ps, setup +28.7 ps at SS,
       hold +1.8 ps at FF
   * - Paths between the levels
     - top to tile +146.2 and +6.3 ps, tile to top +121.4 and +24.3 ps
       (setup at SS, hold at FF)
   * - Floorplan
     - 11 of 11, abutment of 10 chain pins and 19 M9 straps
   * - Hand-off constraints
     - 20 of 20, 0.001 ps worst
   * - Control checks and stack
     - 12 runs BENCH PASS with the assertions, the stack's 5 cases
   * - Proof
     - the routed netlist against the patched RTL, from a reset: equivalent
   * - Spare check
     - 585 spares, 13 of them used and connected; free inputs tied
   * - Layers against Release 1.3
     - M2 to M7 and V1 to V6 differ; 0 instances added, removed or moved;
       130 s

The flat hold at FF lost 2.6 ps against Release 1.3 (+4.4 ps) on the path from
``eq_valid`` to ``u_control.valid_q1``, whose clock leaf the restart's flop
joined (r24). With the restart's spares used, the spare check reports cells
that no free spare of their kind reaches: INVx1 61 (worst 11.6 µm), NAND2x1
26, NOR2x1 14, OAI21x1 13, SDFHx1 10 and AO22x1 1. These are reported for the
next change and do not fail the check.
