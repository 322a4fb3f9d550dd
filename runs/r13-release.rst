Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
a939d43, with an empty ``build/``. It synthesized both levels, took them to
GDS, built the hand-off with its standalone constraints, ran the whole
sign-off of each level with the release bars, and then every project check
on the routed layouts. It took 79 minutes, with ``make -j3`` and 8 threads a
sign-off run.

Commit a939d43 holds the locked limits with the two outline goals and the
corrected cell settings, the testbench cases with random data on every idle
input, the shared bench package, the stack testbench, the control
assertions, and the standalone hand-off constraints with their check. No RTL
changed since r12, and the layout scripts only in a comment, so the routed
databases are bit for bit
those of r10 to r12 (SHA-256 ``a1d8928f`` for the tile and ``2fbfe914`` for
the block).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop, VDD and VSS
     - Goals
     - Mutants, all and control
   * - ``cpr_tile``
     - SIGNOFF PASS
     - 28 passed, 6 not applicable
     - +37.8
     - +6.5
     - 0.33%, 0.25%
     - die area 3,837.9 µm² (at most 3,838)
     - 96.7%, 85%
   * - ``gibli_cpr``
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - +72.6
     - +5.1
     - 0.64%, 0.64%
     - die area 84,214 µm² (at most 84,215), 16 symbols a cycle
     - 90%, 90%

``record`` passed at both levels against ``runs/signoff.csv``. The block's
power was 198.12 mW against 198.03 recorded. The project's idle power check
gave 2.80 mW against 2.70 in r12, and 2.70 again with r12's workload case
files on the same netlists, so that change comes from the random symbols
that the workload case's reset rows now carry. Sign-off's power, which takes
its activity from the same case, was not run with the earlier files.

The first attempt, with ``SIGNOFF_FLAGS="--release --record"``, stopped
before any check, since sign-off refuses to write the record in a release
run:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tile's control draw caught 17 of 20, against 20 of 20 in r12 and 18 of
20 in r10 on the same RTL. The three survivors hold a stage clock gate's
enable open or invert its reset term, which changes no output (Gibli-CPR
verification, Surviving mutants).

Every project check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - Scan shift
     - tile 3 chains, longest 659; block 52 chains, 34,736 flops, longest 776
   * - Four-state reset
     - 204 cycles in the RTL and in the netlist, no unknown output
   * - SLVT share
     - no SLVT cell in 287,476
   * - Idle power
     - 2.80 mW against 182.39 mW, 1.5%
   * - Liberty views
     - 0.88 ps worst (block, SS)
   * - Flat timing
     - insertion 489.1 ps at SS, skew 33.6 and 23.0 ps, hold +3.1 ps at FF
   * - Floorplan
     - 11 items, abutment of the block's LEF included (10 chain pins and 19
       M9 straps meet at 410.4 µm)
   * - Hand-off constraints
     - 12 standalone files, every port within 0.001 ps of sign-off
   * - Control assertions
     - 11 runs, no failed assertion
   * - Stack testbench
     - 4 cases, 1,790 cycles, no difference

The hand-off manifest records 26 files at commit a939d43 with a clean tree.
