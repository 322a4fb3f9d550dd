Clean rebuild and sign-off of both levels
=========================================

``make signoff`` ran as one command on a fresh clone of commit 7d4a485, with
an empty ``build/``. It synthesized both levels, took the tile and then the
block to GDS, ran the whole sign-off of each, and ran every project check on
the routed layouts. It took 71 minutes on 8 threads.

Both runs gave SIGNOFF PASS, with ``record`` passing: every recorded figure
lay within 2% of ``runs/signoff.csv``, which r10 and r11 wrote. The routed
databases are bit for bit those of r10 and r11 (SHA-256 ``a1d8928f`` for the
tile and ``2fbfe914`` for the block), so every figure of those runs stands.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Mutants, all and control
   * - ``cpr_tile``
     - SIGNOFF PASS
     - 27 passed, 7 not applicable
     - +37.8
     - +6.5
     - 0.33%
     - 96.7%, 100%
   * - ``gibli_cpr``
     - SIGNOFF PASS
     - 30 passed, 4 not applicable
     - +72.6
     - +5.1
     - 0.64%
     - 90%, 90%

The tile's control draw caught 20 of 20 here and 18 of 20 in r10. Here the
tool proved 13 draws equivalent and set 2 aside, against 11 and 1 in r10,
and drew others in their place. The tile's RTL was the same in both runs,
and its testbench package had gained the case list in between. The cause of
the different proofs was not looked into.

Every project check passed: scan shift (3 and 52 chains, longest 776),
four-state reset (204 cycles, no unknown output), SLVT (none), idle power
(2.70 of 182.29 mW, 1.5%), Liberty views (0.88 ps worst), flat timing
(489.1 ps insertion at SS, skew 33.6 and 23.0 ps, hold +3.1 ps at FF) and the
floorplan (10 items, no listed miss).
