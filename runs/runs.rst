Runs
====

Every run of the flow that decided something, newest last. Slack is setup
slack at the SS corner with 5% derates and 30 ps uncertainty. Until the
clock tree is built, clocks are ideal. Synthesis slack is the synthesis
estimate with fan-out wires. Area is standard-cell area. A routed run gives
the sign-off figures on extracted wires: setup slack at SS, and hold slack as
the worst of the three corners. Its overflow is that of the last global
route, and its DRC count holds the markers of the rules that sign-off judges.
The commit is the one that holds the run's scripts, or, for a run whose
setting was changed after it, the commit that records it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
   * - r01
     - bd0575f
     - ``cpr_tile``, 4 angles
     - synthesis
     - -95.2
     - -7,522
     - not timed
     - n/a
     - n/a
     - 12,103
     - 1,691.6
   * - r01
     - bd0575f
     - ``gibli_cpr`` own cells, 4 angles
     - synthesis
     - not read
     - not read
     - not timed
     - n/a
     - n/a
     - 9,900
     - 1,497.9
   * - r02
     - bd0575f
     - ``cpr_tile``, 4 angles
     - placement
     - +43.7
     - 0
     - not timed
     - not routed
     - not routed
     - 13,304
     - 1,898.1
   * - r02
     - bd0575f
     - ``gibli_cpr``, 4 angles
     - placement
     - +23.0
     - 0
     - not timed
     - not routed
     - not routed
     - 22,831
     - 2,485.9
   * - r03
     - e301573
     - ``cpr_tile``, 6 angles
     - synthesis
     - -86.9
     - -9,741
     - not timed
     - n/a
     - n/a
     - 14,735
     - 2,062.4
   * - r03
     - e301573
     - ``gibli_cpr`` own cells, 6 angles
     - synthesis
     - -40.5
     - -1,074
     - not timed
     - n/a
     - n/a
     - 13,103
     - 1,974.9
   * - r04
     - 1dd54ca
     - ``cpr_tile``, 6 angles
     - sign-off, routed on M1 to M5
     - +42.9
     - 0
     - +9.3
     - 0
     - 3
     - 16,821
     - 2,384.0
   * - r05
     - 1dd54ca
     - ``cpr_tile``, 6 angles
     - sign-off, routed on M2 to M5
     - +40.0
     - 0
     - +6.8
     - 0
     - 0
     - 16,812
     - 2,376.8
   * - r06
     - 5fcbb5f
     - ``gibli_cpr``, kit's wire values
     - placement
     - -12.2
     - -73.1
     - not timed
     - not routed
     - not routed
     - 36,555
     - 4,118.2
   * - r06
     - 5fcbb5f
     - ``gibli_cpr``, M6 and M7 wire values
     - placement
     - +65.5
     - 0
     - not timed
     - not routed
     - not routed
     - 31,741
     - 3,544.2
   * - r07
     - 5fcbb5f
     - ``gibli_cpr``, tree builder alone
     - final, extracted
     - +53.0
     - 0
     - -0.7
     - 0
     - 0
     - 31,560
     - 3,624.3
   * - r08
     - 5fcbb5f
     - ``gibli_cpr``, design repair at global route
     - global route
     - -124.3
     - -1,591.1
     - -19.3
     - 82 edges
     - not routed
     - 47,291
     - 4,989.0
   * - r09
     - a531bf8
     - ``gibli_cpr``
     - sign-off
     - +69.4
     - 0
     - +7.6
     - 0
     - 0
     - 31,749
     - 3,597.3
   * - r10
     - 8888f51
     - ``cpr_tile``, core a site inside the west and east edges
     - sign-off
     - +37.8
     - 0
     - +6.5
     - 1 edge
     - 0
     - 16,841
     - 2,384.9
   * - r11
     - f347e06
     - ``gibli_cpr``, top after the second review
     - sign-off, failed the count of testbench runs
     - +72.6
     - 0
     - +5.1
     - 2 edges
     - 0
     - 31,168
     - 3,562.2
   * - r12
     - 7d4a485
     - both levels, clean rebuild by ``make signoff``
     - sign-off, SIGNOFF PASS at both levels
     - +37.8, +72.6
     - 0
     - +6.5, +5.1
     - 1 edge, 2 edges
     - 0
     - 16,841, 31,168
     - 2,384.9, 3,562.2
   * - r13
     - a939d43
     - both levels, Release 1.0 by ``make signoff`` with ``--release``
     - sign-off, SIGNOFF PASS at both levels
     - +37.8, +72.6
     - 0
     - +6.5, +5.1
     - 1 edge, 2 edges
     - 0
     - 16,841, 31,168
     - 2,384.9, 3,562.2
   * - r14
     - d32a05a
     - ``gibli_cpr`` of Release 1.1, ECO on the routed r13 block
     - sign-off, SIGNOFF PASS with ``--record``
     - +66.8
     - 0
     - +5.5
     - not reported by the incremental route
     - 0
     - 31,245
     - 3,569.3
   * - r15
     - 4996c35
     - both levels and the ECO'd block, Release 1.1 by ``make signoff``
       with ``--release``
     - sign-off, SIGNOFF PASS at all three
     - +37.8, +72.6, +66.8
     - 0
     - +6.5, +5.1, +5.5
     - 1 edge, 2 edges, not reported
     - 0
     - 16,841, 31,168, 31,245
     - 2,384.9, 3,562.2, 3,569.3
   * - r16
     - c92b71c
     - r15's sign-off timing re-based to 1.0 ns, for the 16.0 GBd plan
     - analysis, no layout
     - -28.9 tile, +0.1 block, -37.4 flat
     - not read
     - unchanged
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17
     - 5aed569
     - both levels of the 16.0 GBd grade, ``make GRADE=16gbd``
     - routed, extracted (the flow's figures)
     - +32.5, +39.4, +32.5 flat
     - 0
     - +9.5, +4.3, +4.3 flat
     - 0, 2 edges
     - 0
     - 17,188, 31,078
     - 2,406.1, 3,461.6
   * - r18
     - c52f96d
     - both levels of the 16.0 GBd grade, sign-off with ``--record``
     - sign-off, tile PASS, block all but levels (then passed alone)
     - +41.1, +54.7
     - 0
     - +8.9, +4.3
     - 0, 2 edges
     - 0
     - 16,796, 24,202 placed
     - 2,394.6, 3,261.1
   * - r19
     - c52f96d
     - all five configurations, Release 1.2 by ``make signoff`` with
       ``--release``
     - sign-off, SIGNOFF PASS at all five
     - +37.8, +72.6, +66.8, +41.1, +54.7
     - 0
     - +6.5, +5.1, +5.5, +8.9, +4.3
     - as in r15 and r18
     - 0
     - as in r15 and r18
     - as in r15 and r18
   * - r20
     - 6614cbc
     - spare base, spares inserted into the routed r15 tile and block
     - final, extracted (the final stage's report)
     - +28.7, +55.4
     - 0
     - +6.3, +6.5
     - not reported by the incremental route
     - 0
     - r15's + 224, + 650
     - not read
   * - r21
     - 6614cbc
     - both levels of the spare base, sign-off with ``--record``
     - sign-off, SIGNOFF PASS at both
     - +37.4, +66.8
     - 0
     - +6.6, +6.6
     - not reported by the incremental route
     - 0
     - r15's + 224, + 650
     - 2,397.8, 3,448.4 (sign-off's cell area)
   * - r22
     - 1a6d5d3, e41f97a
     - all seven configurations, Release 1.3 by ``make signoff`` with
       ``--release``, steps by hand
     - sign-off, SIGNOFF PASS at all seven
     - as in r15, r18 and r21
     - 0
     - as in r15, r18 and r21
     - as in r15, r18 and r21
     - 0
     - as in r15, r18 and r21
     - as in r15, r18 and r21
   * - r23
     - 25df2aa
     - all seven configurations, one clean ``make signoff`` with
       ``--release``
     - sign-off, SIGNOFF PASS at all seven
     - as in r15, r18 and r21
     - 0
     - as in r15, r18 and r21
     - as in r15, r18 and r21
     - 0
     - as in r15, r18 and r21
     - as in r15, r18 and r21
   * - r24
     - 09c8cab
     - ``gibli_cpr`` of Release 1.4, the loop restart in metal alone on the
       routed r23 spare block, sign-off with ``--record``
     - sign-off, SIGNOFF PASS
     - +66.7
     - 0
     - +4.3
     - not reported by the incremental route
     - 0
     - as in r21, 13 spares wired in
     - 3,448.4 (sign-off's cell area)
   * - r25
     - 819a89c
     - all eight configurations, Release 1.4 by ``make signoff`` with
       ``--release``
     - sign-off, SIGNOFF PASS at all eight
     - as in r15, r18, r21 and r24
     - 0
     - as in r15, r18, r21 and r24
     - as in r15, r18, r21 and r24
     - 0
     - as in r15, r18, r21 and r24
     - as in r15, r18, r21 and r24
   * - r26
     - b584635
     - both levels of Release 1.4, power by group, module and instance from
       r25's sign-off tables and full-load dump
     - analysis, no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as in r25
     - as in r25
   * - r31
     - f2c7adf
     - both levels of Release 1.6, the phase detector's corner levels, sign-off
       with ``--record``
     - sign-off, SIGNOFF PASS at both
     - tile +39.3, block +48.3
     - 0
     - tile +4.9, block +11.0
     - not reported
     - 0
     - 16,061 and 13,614 synthesized
     - 2,517.0 and 3,534.7 (sign-off's cell area)
   * - r32
     - f2c7adf
     - both levels of Release 1.6 by ``make signoff`` with ``--release`` on a
       fresh clone
     - sign-off, SIGNOFF PASS at both
     - as in r31
     - 0
     - as in r31
     - as in r31
     - 0
     - as in r31
     - as in r31

The records: Number of test angles (r01, r03), First placement of both levels
(r02), The tile from netlist to GDS (r04), Routing layers and sign-off of the
tile (r05), Wire estimate of the block (r06), Clock tree of the block (r07),
Repair at the block's global route (r08), Sign-off of the block (r09), Tile
core inside its west and east edges (r10), Block after the second review
(r11), Clean rebuild and sign-off of both levels (r12), Release 1.0 (r13),
Frequency hold as an ECO on the routed block (r14), Release 1.1 (r15),
Timing budget of the 16.0 GBd grade (r16), First layouts of the 16.0 GBd
grade (r17), Sign-off of the 16.0 GBd grade (r18), Release 1.2 (r19), First
layouts of the spare base (r20), Sign-off of the spare base (r21), Release
1.3 (r22), Release 1.3, one clean release run (r23), Loop restart in metal
alone (r24), Release 1.4 (r25), Power breakdown of Release 1.4 (r26), Power
trials of Release 1.5 (r27), Sign-off of the power-recovered base (r28),
Release 1.5 (r29), Sign-off of Release 1.6 (r31), Release 1.6 (r32).

The verdict and a line for each check of the two whole sign-off runs of Release
1.0 stand in Sign-off report excerpts, and the recorded figures in ``runs/signoff.csv``.
