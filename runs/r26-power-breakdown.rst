Power breakdown of Release 1.4
==============================

Release 1.4 signs off at 198.16 mW for the block (``gibli_cpr_restart``), of
which 182.51 mW are its 16 tiles, each counted at the tile's own sign-off
figure of 11.41 mW (``cpr_tile_spare``, workload ``tile_random``), and
15.65 mW are the top's own cells. The idle check puts the block at full load
at 182.43 mW. This run breaks these figures down by group, kind of cell,
module, cell family and instance, so that the power patch of Release 1.5 is
measured against a known split. Nothing was laid out, simulated or signed off
anew. Every figure below is from the data of the release run r25, a fresh
clone of commit 819a89c.

Run
---

The breakdown was made by ``make power-breakdown`` (commit b584635) with its
folders pointed at r25's build:

.. code-block:: text

   R=/var/cache/gibli/r25_build
   make power-breakdown BREAKDOWN_TILE=$R/spare/signoff/cpr_tile \
     BREAKDOWN_BLOCK=$R/restart/signoff/gibli_cpr BREAKDOWN_POWER=$R/restart/checks/power \
     BREAKDOWN_TILE_LAYOUT=$R/spare/cpr_tile BREAKDOWN_BLOCK_LAYOUT=$R/restart/gibli_cpr

.. list-table::
   :header-rows: 1

   * - Input
     - Read from r25
   * - Tile at sign-off
     - ``spare/signoff/cpr_tile``: ``report.json``, ``power/instances.tsv``,
       ``power/clocks.log``
   * - Block at sign-off
     - ``restart/signoff/gibli_cpr``, the same files
   * - Full load
     - ``restart/checks/power/workload.vcd``, 256 cycles at full load
       from cycle 1000, and the idle check's reports ``workload_top.rpt``
       and ``workload_tiles.rpt``
   * - Layouts of the full load
     - ``restart/gibli_cpr/final.{def,spef}``, ``spare/cpr_tile/final.{def,spef}``
       and the tile's views, as the idle check read them

For each scope of the dump (the top and ``u_tile[0]`` to ``u_tile[15]``),
``scripts/power_instances.tcl`` writes the power of every instance from the
router's timer in sign-off's format, the group of each instance, every output
net with its loads, capacitance and toggle rate, and the scope's power
report. An instance is in the clock group when every output is in the clock
network, a macro when its Liberty cell is one, and a register when the timer
lists it among the registers, which is the power report's own order. For the
tile this gives exactly sign-off's ``clocks.log`` (158 clock, 1,993
sequential). ``scripts/power_breakdown.py`` then reads the tables. The make
took 4 minutes 45 seconds, most of it in reading the dump once for each tile.

Every table adds up to its report within 0.5%. The tile's sign-off table gives
11.4066 mW and the block's 198.1589 mW, equal to ``power_mw`` of their
``report.json``, and every group and kind agrees too. Each full-load table
matches its scope in the idle check's reports of r25 (10.3042 mW against
10.304 mW for ``u_tile[0]``, 17.4254 mW against 17.425 mW for the top).

The script stops on a missing file, a line it cannot read or a total that
misses. It was run once on a copy of the tile's sign-off folder with the 657
hold buffers taken out of ``instances.tsv``, and exited 1:

.. code-block:: text

   power breakdown: .../bad: total power 11.1929 mW against 11.4066 mW in
   .../bad/report.json, more than 0.5% of 11.4066 mW apart

Power by group
--------------

.. list-table:: Tile at sign-off, 11.41 mW (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock
     - 158
     - 0.535
     - 0.725
     - 0.000
     - 1.261
     - 11.1%
   * - Sequential
     - 1,993
     - 3.222
     - 0.740
     - 0.002
     - 3.964
     - 34.7%
   * - Combinational
     - 14,522
     - 2.310
     - 3.868
     - 0.005
     - 6.183
     - 54.2%
   * - Total
     - 16,673
     - 6.067
     - 5.333
     - 0.007
     - 11.407
     - 100%

.. list-table:: Block at sign-off, 198.16 mW (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock
     - 158
     - 0.666
     - 1.234
     - 0.000
     - 1.900
     - 1.0%
   * - Sequential
     - 3,171
     - 4.593
     - 0.479
     - 0.002
     - 5.073
     - 2.6%
   * - Combinational
     - 21,690
     - 3.048
     - 5.623
     - 0.008
     - 8.680
     - 4.4%
   * - Top's own cells
     - 25,019
     - 8.306
     - 7.336
     - 0.011
     - 15.653
     - 7.9%
   * - Tiles, 11.4066 each
     - 16
     - 
     - 
     - 
     - 182.506
     - 92.1%
   * - Total
     - 
     - 
     - 
     - 
     - 198.159
     - 100%

.. list-table:: Tile ``u_tile[0]`` at full load, 10.30 mW (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock
     - 158
     - 0.566
     - 0.781
     - 0.000
     - 1.347
     - 13.1%
   * - Sequential
     - 1,993
     - 3.304
     - 0.689
     - 0.002
     - 3.994
     - 38.8%
   * - Combinational
     - 14,522
     - 1.927
     - 3.031
     - 0.005
     - 4.963
     - 48.2%
   * - Total
     - 16,673
     - 5.797
     - 4.500
     - 0.007
     - 10.304
     - 100%

.. list-table:: Top at full load, 17.43 mW with its Macro row (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - Clock
     - 158
     - 0.669
     - 1.271
     - 0.000
     - 1.940
     - 11.1%
   * - Sequential
     - 3,171
     - 4.747
     - 0.505
     - 0.002
     - 5.254
     - 30.2%
   * - Combinational
     - 21,690
     - 3.135
     - 5.896
     - 0.008
     - 9.039
     - 51.9%
   * - Macro (the tiles' outputs)
     - 16
     - 0.000
     - 1.191
     - 0.000
     - 1.191
     - 6.8%
   * - Total
     - 25,035
     - 8.552
     - 8.863
     - 0.011
     - 17.425
     - 100%

The 16 tiles at full load differ only in sequential and combinational power.
Their clock group is 1.347 mW in every tile.

.. list-table:: The 16 tiles at full load (mW)
   :header-rows: 1

   * - Tile
     - Sequential
     - Combinational
     - Total
   * - ``u_tile[0]``
     - 3.994
     - 4.963
     - 10.304
   * - ``u_tile[1]``
     - 4.044
     - 5.054
     - 10.445
   * - ``u_tile[2]``
     - 3.997
     - 4.950
     - 10.294
   * - ``u_tile[3]``
     - 4.022
     - 5.027
     - 10.396
   * - ``u_tile[4]``
     - 4.065
     - 5.098
     - 10.510
   * - ``u_tile[5]``
     - 3.995
     - 4.978
     - 10.321
   * - ``u_tile[6]``
     - 4.025
     - 5.031
     - 10.403
   * - ``u_tile[7]``
     - 4.035
     - 5.047
     - 10.430
   * - ``u_tile[8]``
     - 4.014
     - 4.996
     - 10.357
   * - ``u_tile[9]``
     - 4.035
     - 5.042
     - 10.425
   * - ``u_tile[10]``
     - 4.014
     - 4.981
     - 10.343
   * - ``u_tile[11]``
     - 4.027
     - 5.049
     - 10.424
   * - ``u_tile[12]``
     - 4.036
     - 5.029
     - 10.412
   * - ``u_tile[13]``
     - 4.023
     - 5.001
     - 10.372
   * - ``u_tile[14]``
     - 4.001
     - 4.953
     - 10.301
   * - ``u_tile[15]``
     - 4.052
     - 5.061
     - 10.460
   * - Sum, mean
     - 
     - 
     - 166.195, 10.387

The spread is 0.216 mW, 2.1% of the mean.

Power by module and kind of cell
--------------------------------

Registers are counted under their first RTL level, with the two polarizations
of a unit (``_x``, ``_y``) together and the registers at the top of a level
as flat registers. Other cells are counted by the prefix that the layout gave
them: ``clkbuf`` (clock tree), ``clock_`` (the block's own trunk, tile and
delay buffers), ``rebuffer`` (timing repair), ``remap`` (logic rebuilt by
repair), ``max_length`` and ``load_slew`` (design repair), ``hold``,
``input`` and ``output``, ``eco_`` and ``spare_``. Synthesized logic has
generated names (``_N_``).

.. list-table:: Tile (mW)
   :header-rows: 1

   * - Module or kind
     - Cells
     - Sign-off
     - ``u_tile[0]`` at full load
   * - Synthesized logic
     - 12,628
     - 4.588
     - 3.964
   * - ``u_candidates_x``, ``_y``
     - 592
     - 1.230
     - 1.332
   * - Clock tree
     - 142
     - 1.231
     - 1.316
   * - Timing repair
     - 730
     - 0.984
     - 0.599
   * - ``u_hold_line``
     - 384
     - 0.711
     - 0.772
   * - Flat registers (``error``, ``off_*_q``, ``theta_*``, ``choice_*_q``,
       ``symbol_*``, ``level``, ``valid`` and others)
     - 265
     - 0.536
     - 0.400
   * - ``g_distance[*]``
     - 192
     - 0.407
     - 0.354
   * - ``u_derotator_x``, ``_y``
     - 176
     - 0.394
     - 0.405
   * - ``u_final_rotator_x``, ``_y``
     - 176
     - 0.329
     - 0.353
   * - Output buffers
     - 163
     - 0.322
     - 0.260
   * - ``u_error_rotator_x``, ``_y``
     - 168
     - 0.312
     - 0.333
   * - Hold repair
     - 657
     - 0.214
     - 0.104
   * - Input buffers
     - 129
     - 0.074
     - 0.035
   * - ``u_phase_detector_x``, ``_y``
     - 24
     - 0.044
     - 0.044
   * - Clock gates
     - 16
     - 0.030
     - 0.032
   * - Scan buffers, spares (224) and tie cells
     - 231
     - 0.001
     - 0.001
   * - Total
     - 16,673
     - 11.407
     - 10.304

.. list-table:: Top's own cells (mW)
   :header-rows: 1

   * - Module or kind
     - Cells
     - Sign-off
     - Full load
   * - Timing repair
     - 7,109
     - 3.921
     - 4.038
   * - ``u_search``
     - 2,122
     - 3.443
     - 3.561
   * - Output buffers
     - 1,065
     - 1.738
     - 1.841
   * - Clock tree
     - 135
     - 1.738
     - 1.777
   * - Synthesized logic
     - 8,576
     - 1.554
     - 1.622
   * - ``u_loop``
     - 811
     - 1.420
     - 1.480
   * - Long-wire repair
     - 810
     - 0.633
     - 0.676
   * - Logic rebuilt by repair
     - 2,192
     - 0.460
     - 0.476
   * - Input buffers
     - 526
     - 0.251
     - 0.256
   * - Block clock tree (``clock_``)
     - 22
     - 0.161
     - 0.161
   * - ``u_config``, ``u_offsets``, ``u_control``
     - 173
     - 0.210
     - 0.212
   * - Slew repair, ECO cells, hold repair
     - 796
     - 0.123
     - 0.129
   * - Clock gate, scan, spares (650) and tie cells
     - 682
     - 0.003
     - 0.004
   * - Total
     - 25,019
     - 15.653
     - 16.234

.. list-table:: The ten largest cell families at sign-off (mW)
   :header-rows: 1

   * - Tile
     - Cells
     - Power
     - Top
     - Cells
     - Power
   * - SDFHx1
     - 1,747
     - 3.344
     - SDFHx1
     - 2,486
     - 3.623
   * - FAx1
     - 2,387
     - 1.257
     - BUFx3
     - 3,123
     - 2.001
   * - BUFx12
     - 57
     - 0.719
     - BUFx12
     - 111
     - 1.528
   * - INVx1
     - 3,192
     - 0.685
     - BUFx2
     - 4,017
     - 1.350
   * - BUFx3
     - 429
     - 0.607
     - BUFx4
     - 1,092
     - 1.097
   * - SDFHx2
     - 189
     - 0.445
     - SDFHx4
     - 237
     - 0.714
   * - BUFx8
     - 56
     - 0.375
     - SDFHx2
     - 397
     - 0.673
   * - AO32x1
     - 1,083
     - 0.359
     - BUFx6f
     - 573
     - 0.595
   * - INVx3
     - 134
     - 0.287
     - AND2x2
     - 2,185
     - 0.472
   * - BUFx4
     - 265
     - 0.282
     - FAx1
     - 1,638
     - 0.438

Largest instances and nets
--------------------------

At both levels and both workloads the 15 largest instances are leaf buffers
of the clock tree (BUFx12), and the 15 largest nets are their leaf nets. In
the tile at sign-off they take 14.5 to 15.8 µW each, and their nets carry
22.5 to 25.8 fF and 28 to 40 loads at 9.5 to 10.8 µW. At the top they take
19.4 to 20.0 µW, and their nets carry 31.9 to 33.6 fF and 44 to 53 loads at
14.1 to 14.7 µW. The tables below leave the clock group out and give each
cell as family and flavour (R or L). The net names of the sign-off tables come
from the full-load run of the same layout.

.. list-table:: Tile at sign-off, the 15 largest instances outside the clock group (µW)
   :header-rows: 1

   * - Instance
     - Cell
     - Kind
     - Power
   * - ``_17341_``
     - CKINVDCx20_L
     - synthesized logic
     - 6.5
   * - ``u_derotator_y.out_q[0]``
     - SDFHx4_L
     - register
     - 5.3
   * - ``rebuffer1349``
     - INVx13_L
     - timing repair
     - 5.1
   * - ``u_derotator_x.out_q[0]``
     - SDFHx4_L
     - register
     - 4.9
   * - ``rebuffer172``
     - BUFx8_L
     - timing repair
     - 4.6
   * - ``rebuffer1341``
     - INVx8_L
     - timing repair
     - 4.5
   * - ``u_derotator_y.out_q[3]``
     - SDFHx4_L
     - register
     - 4.4
   * - ``u_derotator_x.out_q[7]``
     - SDFHx4_L
     - register
     - 4.3
   * - ``rebuffer194``
     - BUFx6f_L
     - timing repair
     - 4.1
   * - ``rebuffer1730``
     - BUFx8_L
     - timing repair
     - 4.1
   * - ``u_derotator_x.out_q[1]``
     - SDFHx4_L
     - register
     - 4.1
   * - ``u_derotator_y.out_q[2]``
     - SDFHx4_L
     - register
     - 4.1
   * - ``rebuffer197``
     - BUFx6f_L
     - timing repair
     - 4.1
   * - ``u_derotator_x.out_i[3]``
     - SDFHx4_L
     - register
     - 3.9
   * - ``u_derotator_y.out_q[1]``
     - SDFHx4_L
     - register
     - 3.9

.. list-table:: Tile at sign-off, the 15 largest nets outside the clock group (µW)
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - fF
     - Switching
   * - ``_02234_``
     - ``_17341_``
     - 44
     - 46.7
     - 4.8
   * - ``net1281``
     - ``rebuffer1349``
     - 47
     - 42.3
     - 4.3
   * - ``net1273``
     - ``rebuffer1341``
     - 41
     - 41.9
     - 4.2
   * - ``net172``
     - ``rebuffer172``
     - 34
     - 36.4
     - 3.7
   * - ``_02523_``
     - ``_17580_``
     - 33
     - 33.9
     - 3.5
   * - ``net194``
     - ``rebuffer194``
     - 37
     - 33.3
     - 3.4
   * - ``net197``
     - ``rebuffer197``
     - 31
     - 31.4
     - 3.4
   * - ``net77``
     - ``rebuffer77``
     - 35
     - 31.7
     - 3.4
   * - ``net1333``
     - ``rebuffer1401``
     - 30
     - 32.2
     - 3.4
   * - ``net1550``
     - ``rebuffer1730``
     - 34
     - 31.4
     - 3.3
   * - ``net166``
     - ``rebuffer166``
     - 45
     - 31.3
     - 3.1
   * - ``net136``
     - ``rebuffer136``
     - 33
     - 30.7
     - 3.1
   * - ``net820``
     - ``rebuffer820``
     - 35
     - 30.0
     - 3.1
   * - ``net195``
     - ``rebuffer195``
     - 15
     - 29.6
     - 3.1
   * - ``net1271``
     - ``rebuffer1339``
     - 39
     - 30.5
     - 3.0

.. list-table:: Top at sign-off, the 15 largest instances outside the clock group (µW)
   :header-rows: 1

   * - Instance
     - Cell
     - Kind
     - Power
   * - ``u_loop.detector_q[14]``
     - SDFHx4_L
     - register
     - 5.0
   * - ``u_search.distance_q[120]``
     - SDFHx4_L
     - register
     - 4.9
   * - ``u_loop.detector_q[26]``
     - SDFHx4_L
     - register
     - 4.8
   * - ``rebuffer1670``
     - BUFx16f_L
     - timing repair
     - 4.7
   * - ``u_loop.phase[12]``
     - SDFHx4_L
     - register
     - 4.7
   * - ``rebuffer18106``
     - BUFx16f_L
     - timing repair
     - 4.7
   * - ``u_loop.detector_q[204]``
     - SDFHx4_L
     - register
     - 4.7
   * - ``u_search.distance_q[1106]``
     - SDFHx4_L
     - register
     - 4.6
   * - ``u_search.distance_q[904]``
     - SDFHx4_L
     - register
     - 4.5
   * - ``u_search.block_d2[2][2]``
     - SDFHx4_L
     - register
     - 4.5
   * - ``u_search.distance_q[1058]``
     - SDFHx4_L
     - register
     - 4.5
   * - ``rebuffer11340``
     - BUFx16f_L
     - timing repair
     - 4.5
   * - ``u_search.distance_q[1117]``
     - SDFHx4_L
     - register
     - 4.4
   * - ``u_search.distance_q[914]``
     - SDFHx4_L
     - register
     - 4.4
   * - ``rebuffer17924``
     - BUFx16f_R
     - timing repair
     - 4.4

.. list-table:: Top at sign-off, the 15 largest nets outside the clock group (µW)
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - fF
     - Switching
   * - ``net1670``
     - ``rebuffer1670``
     - 3
     - 26.3
     - 3.0
   * - ``net17361``
     - ``rebuffer18106``
     - 2
     - 23.8
     - 2.9
   * - ``net3624``
     - ``rebuffer3624``
     - 1
     - 23.9
     - 2.9
   * - ``net17179``
     - ``rebuffer17924``
     - 1
     - 24.7
     - 2.8
   * - ``net1588``
     - ``rebuffer1588``
     - 3
     - 23.9
     - 2.7
   * - ``net13920``
     - ``max_length13920``
     - 1
     - 23.0
     - 2.7
   * - ``net13924``
     - ``max_length13924``
     - 1
     - 22.4
     - 2.7
   * - ``net11340``
     - ``rebuffer11340``
     - 1
     - 22.8
     - 2.6
   * - ``net17182``
     - ``rebuffer17927``
     - 1
     - 22.0
     - 2.6
   * - ``net2254``
     - ``rebuffer2254``
     - 3
     - 23.0
     - 2.6
   * - ``net2253``
     - ``rebuffer2253``
     - 3
     - 24.0
     - 2.6
   * - ``net11124``
     - ``rebuffer11124``
     - 1
     - 21.5
     - 2.6
   * - ``net16294``
     - ``rebuffer16294``
     - 1
     - 22.0
     - 2.6
   * - ``net13875``
     - ``load_slew13875``
     - 1
     - 22.6
     - 2.5
   * - ``net16557``
     - ``rebuffer16557``
     - 1
     - 21.0
     - 2.5

The full-load lists of ``build/checks/breakdown/tiles_full.txt`` and
``top_full.txt`` hold the same kinds of instance and net in a slightly
different order.

Where the power goes
--------------------

**Tile at sign-off.** The 1,977 registers take 3.96 mW of the tile's
11.41 mW, 3.22 mW of it internal power, and the 1,747 SDFHx1 flops alone take
3.34 mW. The clock group takes 1.26 mW, of which the 142 tree buffers take
1.23 mW and switch 0.71 mW on the tree's nets. The 12,628 cells of
synthesized logic take 4.59 mW (40%), with the 2,387 full adders (FAx1) at
1.26 mW. Timing repair adds 730 buffers and inverters at 0.98 mW, hold repair
657 cells at 0.21 mW and the port buffers 292 cells at 0.40 mW. Leakage is
6.8 µW. The largest data net, ``_02234_`` (44 loads, 46.7 fF), is driven by a
clock inverter (CKINVDCx20) under a name of synthesized logic.

**Tile at full load.** ``u_tile[0]`` takes 10.30 mW. The registers take
3.99 mW (3.30 mW internal), synthesized logic 3.96 mW, the clock tree
1.32 mW and timing repair 0.60 mW. The 265 flat registers fall from 0.54 to
0.40 mW against sign-off. At full load the registers of the offsets and of
the chosen angle (``off_*_q``, ``choice_*_q``) do not switch and the phase
registers (``theta_*``) hardly, while at ``tile_random`` every input toggles
about 0.45 times a nanosecond.

**Top at sign-off.** The top's own cells take 15.65 mW, and buffers and
inverters (13,079 cells) take 8.87 mW of it. By kind, timing repair takes
3.92 mW, the port buffers 1.99 mW, the clock tree 1.74 mW with another
0.16 mW in the block's own trunk, and long-wire and slew repair 0.70 mW. The
registers take 5.07 mW, of which ``u_search`` (2,122 registers) takes 3.44 mW
and ``u_loop`` (811) 1.42 mW. Synthesized logic takes only 1.55 mW. The largest data nets are
repair buffers' wires of 21 to 26 fF with one to three loads.

**Top at full load.** The top's cells take 16.23 mW and the Macro row adds
1.19 mW. The order of the kinds is the same as at sign-off, and the larger
kinds rose by 2 to 7%.

Comparison of the figures
-------------------------

.. list-table:: Power of Release 1.4 (mW, r25)
   :header-rows: 1

   * - Workload
     - Tile
     - Top's own cells
     - 16 tiles
     - Block
   * - Sign-off, each level at its own workload
     - 11.41
     - 15.65
     - 182.51
     - 198.16
   * - Full load (idle check)
     - 10.29 to 10.51
     - 16.23
     - 166.20
     - 182.43

Sign-off counts each tile of the block at the tile's own figure, 11.4066 mW
at ``tile_random``, and its table of the block lists the tiles at zero. The
full load gives each tile its own activity from the dump. The block's two
figures differ by 15.73 mW, of which the tiles account for 16.31 mW less at
full load and the top for 0.58 mW more.

A tile at full load takes 1.10 mW less than at sign-off (``u_tile[0]``). The
combinational group falls by 1.22 mW (synthesized logic 0.62 mW, timing
repair 0.39 mW), while the clock group rises by 0.09 mW because the stage
gates are open in nearly every cycle at full load (1.873 toggles per ns on the
gated leaves) and in 94% of them at ``tile_random`` (1.764). The full-load
tables use the router's extraction (``final.spef``, 12.00 pF of wire in the
tile), and sign-off its own (10.79 pF). With sign-off's
``parasitics/TT.spef`` as ``POWER_SPEF``, ``scripts/power_instances.tcl``
gives 10.20 mW for the full load of ``u_tile[0]`` and 16.10 mW for the top's
own cells. So extraction accounts for about 0.1 mW in each, and the workload
for the rest.

The idle check's 182.43 mW is the top's cells without the Macro row (16.23
mW) plus the 16 tiles (166.20 mW). The top's report of 17.43 mW includes the
Macro row of 1.19 mW, so 17.43 mW plus the tiles would be 183.62 mW. The Macro
row is the switching power on the 2,608 top nets that the tiles' outputs
drive (163 a tile, 14.18 pF in all). The tile's Liberty view has no internal
or leakage power, so nothing else of the tiles reaches the top's report. The
tile's own figures count its outputs into the port loads of its constraints
(10 and 20 fF) instead of these nets. Sign-off's table of the block gives the
tiles no power, so the top's wires that the tiles drive are in no sign-off
figure. ``u_tile[5]`` drives the most (1,389 fF, 118 µW) and ``u_tile[7]``
the least (457 fF, 43 µW).

Other findings
--------------

- Cells that never switch. At full load, 7,033 cells of the top have neither
  internal nor switching power (2,720 timing repair, 3,129 synthesized logic,
  422 rebuilt, 331 slew repair, 277 long-wire repair and others), against
  4,888 at sign-off. In the tile the counts are 1,687 at full load and 130 at
  sign-off (103 of them timing repair). Their leakage is counted. Which paths
  they sit on was not traced.
- Unread pins. 25 of 67,711 pins of each tile and 281 of 81,912 of the top
  take no activity from the dump. All are on the ungated ``core_clk`` tree
  (in the tile a chain of 11 buffers, ``clkbuf_0_core_clk`` to
  ``clkbuf_leaf_0_core_clk``, and the clock pins of ``gate_enable``,
  ``reset`` and ``u_root_gate``), and all take the clock's own activity
  (1.875 toggles per ns, duty 0.5).
- The block's sign-off lists 3,187 sequential instances. They are the 16
  tiles, 65 spare flops (one of them wired in by the restart) and 3,106
  registers of the RTL.
- Sign-off's table of the block gives the macros no power, so its
  ``macro_power_mw`` was taken from ``report.json`` and has no split by kind.

Not checked: the sign-off net names rely on the full-load run of the same
layout and the same DEF names, and the idle cells' paths were not followed.
