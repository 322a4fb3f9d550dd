Release 1.1
===========

``make -j3 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
4996c35, with an empty ``build/``. It synthesized both levels of Release 1.0
and took them to GDS, made the Release 1.1 ECO on the routed block (patched
copy, synthesis of the patched top, the ECO stage, fill, GDS and views),
built the hand-off of both releases with their standalone constraints, ran
the whole sign-off of the tile, of the 1.0 block and of the ECO'd block with
the release bars, and then every project check on the routed layouts of both
blocks. It took 158 minutes, with ``make -j3`` and 8 threads a sign-off run,
one sign-off run at a time.

The databases are bit for bit those of the working runs: SHA-256
``a1d8928f`` for the tile and ``2fbfe914`` for the 1.0 block, as in Release
1.0 (r10 to r13), and ``607512ac`` for the ECO'd block, as in r14. The
figures of the ECO's sign-off equal those that r14 recorded.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop (VDD)
     - Goals
     - Mutants, all and control
   * - ``cpr_tile``
     - SIGNOFF PASS
     - 28 passed, 6 not applicable
     - +37.8
     - +6.5
     - 0.33%
     - die area 3,837.9 µm²
     - 96.7%, 85%
   * - ``gibli_cpr`` (1.0)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - +72.6
     - +5.1
     - 0.64%
     - die area 84,214 µm², 16 symbols a cycle
     - 90%, 90%
   * - ``gibli_cpr_eco`` (1.1)
     - SIGNOFF PASS
     - 31 passed, 3 not applicable
     - +66.8
     - +5.5
     - 0.64%
     - die area 84,214 µm², 16 symbols a cycle, 357 cells added, 280
       removed, 0 moved, 812 nets rerouted
     - 90%, 90%

From the ECO's report:

::

    PASS  frozen       7 of 7 items passed, 365 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gibli_cpr_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at every level against ``runs/signoff.csv``.

Every project check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 block
     - Release 1.1 block
   * - Scan shift
     - 52 chains, 34,736 flops, longest 776
     - 52 chains, 34,738 flops, longest 778
   * - Four-state reset, RTL and netlist
     - 204 cycles each, no unknown output
     - 204 cycles each, no unknown output
   * - SLVT share
     - no SLVT cell in 287,476
     - no SLVT cell in 287,553
   * - Idle power
     - 1.5%, 2.80 mW against 182.39 mW
     - 1.5%, 2.80 mW against 182.41 mW
   * - Liberty views against the extracted levels
     - 0.88 ps worst
     - 0.88 ps worst
   * - Flat timing at SS and FF
     - 489.1 ps insertion, skew 33.6 and 23.0 ps, hold +3.1 ps at FF
     - 489.1 ps insertion, skew 33.6 and 23.0 ps, hold +4.4 ps at FF
   * - Floorplan, with the abutment of the block's LEF
     - 11 of 11
     - 11 of 11
   * - Standalone constraints against sign-off
     - 20 of 20, 0.001 ps worst
     - 20 of 20, 0.001 ps worst
   * - Control assertions, block testbench runs
     - 11 of 11
     - 12 of 12
   * - Stack testbench
     - 4 cases pass
     - 4 cases pass
   * - Model tests and case currency
     - 
     - pass in the patched copy
   * - Routed netlist against the RTL (equivalence)
     - not run
     - equivalent, from a reset of 4 cycles

By checksum, the two hand-offs share every view of the tile and the block's
LEF abstract; the block's GDS, netlist, SPEF, Liberty views and the six
standalone constraint files changed.

Later commits hold this record, the README, the pictures of the ECO'd block
and documents only.
