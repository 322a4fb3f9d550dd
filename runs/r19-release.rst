Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` ran on a fresh
clone of commit c52f96d, with its ``build`` a link to an empty folder. It
built both levels of Release 1.0, the ECO'd block of Release 1.1 and both
levels of the 16.0 GBd grade from the committed files, wrote the three
hand-offs, and ran the five sign-offs one after another with the release
bars, then the project's checks of each release. It started at 19:48 and
ended at 23:42 (234 minutes).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Routed database, SHA-256
   * - ``cpr_tile``
     - SIGNOFF PASS
     - 28
     - ``a1d8928f``, as in r13 and r15
   * - ``gibli_cpr``
     - SIGNOFF PASS
     - 30
     - ``2fbfe914``, as in r13 and r15
   * - ``gibli_cpr_eco``
     - SIGNOFF PASS
     - 31
     - ``607512ac``, as in r14 and r15
   * - ``cpr_tile_16gbd``
     - SIGNOFF PASS
     - 29, the record among them
     - ``577b58c6``, as in r18
   * - ``gibli_cpr_16gbd``
     - SIGNOFF PASS
     - 31
     - ``ecf0805d``, as in r18

The record check compared each run's main figures with ``runs/signoff.csv``
and passed in all five. The grade's block, whose record run (r18) had passed
its levels check only alone, passed whole here, with its tiles' power in its
figures (212.9 mW) and a static drop of 0.65%. The project's checks passed on each routed block:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
     - 16.0 GBd grade
   * - Scan, longest chain
     - 52 chains, 776
     - 52 chains, 778
     - 52 chains, 777
   * - Four-state reset, RTL and netlist
     - pass
     - pass
     - pass
   * - SLVT share
     - 0%
     - 0%
     - 7.1% tile, 7.8% top, 7.2% whole block
   * - Idle power
     - 1.5%
     - 1.5%
     - 1.9%, at 1.0 GHz
   * - Liberty views, worst
     - 0.88 ps
     - 0.88 ps
     - 0.85 ps
   * - Flat setup at SS, hold at FF
     - +29.3 ps, +3.1 ps
     - +29.3 ps, +4.4 ps
     - +32.5 ps, +4.3 ps
   * - Floorplan and abutment
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - Hand-off constraints against sign-off
     - 20 of 20
     - 20 of 20
     - 20 of 20

The Release 1.1 RTL checks (model tests, case currency, stack testbench,
control assertions) passed in the patched copy, and the ECO'd block's
routed netlist was proved equivalent to the patched RTL. The grade shares
them, since its block is the same RTL.
