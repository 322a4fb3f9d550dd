Gibli-CPR integration notes
===========================

Four instances of ``gibli_cpr`` are stacked in a column, one for each
subcarrier, and joined by abutment. This note gives what the chip's top level
must know to place, connect, time, power and test them. The ports and their
behaviour are given in Gibli-CPR interface. Figures named with a run come
from that run, recorded in ``runs/``.

Hand-off views
--------------

``make handoff`` builds the views of both levels in ``build/handoff`` and
lists them in ``build/handoff/MANIFEST.csv`` with the SHA-256 of each file,
its make target, the commit of the tree and whether the tree held
uncommitted changes. The tile's views are needed with the block's, because
the block's netlist, SPEF and GDS instantiate the tile.

.. list-table::
   :header-rows: 1

   * - View
     - Files (LEVEL is ``gibli_cpr`` or ``cpr_tile``)
     - Corners
     - Units and notes
   * - GDS
     - ``LEVEL.gds``
     - 
     - The tile is a cell of its own in the block's GDS, placed 16 times.
   * - LEF abstract
     - ``LEVEL.lef``
     - 
     - µm. Supply pins on M9 (block) and M5 (tile), signal pins on M4 and M5
       at the edges, obstructions on every layer used.
   * - Liberty timing view
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS, TT, FF
     - ps, fF, kΩ, mA, V, pW. Written in one session for each corner, from
       the functional constraints without driving cells, so that the top
       adds its own. ``scan_en`` is left free, so the scan arcs are in the
       view.
   * - Netlist
     - ``LEVEL.v``
     - 
     - Verilog, without fill and tap cells.
   * - Parasitics
     - ``LEVEL.spef``
     - SS rules
     - ns, pF, Ω. The kit's extraction rules hold one model, so the one SPEF
       serves every corner.
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift``
     - SS, TT, FF
     - ps and fF, with no ``set_units`` line. Standalone, with the port
       budgets resolved (below).

The standalone constraints give every port delay against the clock pin of
one register of the block, the one nearest the mean clock arrival at that
corner (``-reference_pin``). A top that times the block by its netlist and
SPEF reads the file of the corner that it times. A top that times the block
by its Liberty view needs no block constraints, since the view's arcs already
count from ``core_clk``. ``make handoff-check`` holds the port slacks of each
file to those of the sign-off run within 1 ps (Gibli-CPR verification,
Hand-off constraints).

Stacking
--------

The block is 205.2 µm wide and 410.4 µm tall, and instances stack at a pitch
of 410.4 µm with no gap and no flip. The configuration stream and the frame
sync enter on the south edge and leave on the north edge at the same x, on
the same layer and with the same width, so each north pin meets the south pin
of the instance above. The floorplan check holds the block's LEF to this
(Gibli-CPR verification, Abutment).

.. list-table::
   :header-rows: 1

   * - South pin
     - North pin
     - Layer
     - x of the left edge (µm)
   * - ``cfg_in_valid``
     - ``cfg_out_valid``
     - M5
     - 97.200
   * - ``cfg_in_data[0]`` to ``[7]``
     - ``cfg_out_data[0]`` to ``[7]``
     - M5
     - 98.256, 99.360, 100.416, 101.520, 102.576, 103.680, 104.736, 105.840
   * - ``sync_in``
     - ``sync_out``
     - M5
     - 106.896

Each pin is 0.024 µm wide and 0.192 µm deep. Each instance adds two cycles of
latency to the stream and to the sync, so a broadcast packet followed by a
sync takes effect in every instance, each two cycles after the one below it.
The instances are told apart by the ``cfg_id`` strap on the west edge, which
must differ between them and must be static. A packet with the broadcast bit
set reaches every instance.

The west edge carries the equalizer's symbols and the returned errors, slot s
within the span of tile s, and the east edge the corrected symbols. Every
other control port sits on the west edge beside the band, ``core_clk`` at
y = 205.224 µm. The stack testbench checks four instances connected in this
way (Gibli-CPR verification, Stack testbench).

Clock
-----

``core_clk`` enters on the west edge in the middle of the band. The block's
own tree reaches every register, the tiles' included. Its insertion delay,
from the pin to the registers' clock pins, as the block's Liberty gives it
for a rising edge at an input slew of 20 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest (ps)
     - Longest (ps)
   * - SS
     - 420.3
     - 464.2
   * - TT
     - 313.7
     - 348.4
   * - FF
     - 250.5
     - 279.4

The top balances its neighbours to the block: the equalizer's and the
demapper's registers that face the block should take the clock at the
arrival on the block's clock pin plus the block's insertion delay of that
corner. The port budgets below count from the mean clock arrival at the
block's registers, which lies inside that range: 442.1 ps at SS, 327.3 ps at
TT and 261.5 ps at FF in run r13.

Port timing
-----------

The budgets hold at every corner and count from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in the functional mode
   * - ``eq_*``
     - input delay 430 ps
   * - ``err_*``
     - output delay 480 ps
   * - ``dm_*``
     - output delay 430 ps
   * - Configuration, sync, reset, ``cfg_id``, scan
     - input and output delay 530 ps

In the scan shift mode every port has 3 ns, at a shift clock of 10 ns.

For hold, every input and output is timed with a minimum external delay of
0 ps from the same mean arrival. The top must therefore launch each input no
earlier than a register clocked at that mean arrival would with no delay at
all, and must not capture an output later than such a register. The block's
hold margins at its ports are a few picoseconds at FF, so the top should
keep the skew between its neighbours' registers and the block's mean arrival
small, or add delay on the inputs. The worst hold slack of each port group at
FF in the functional mode, from run r13:

.. list-table::
   :header-rows: 1

   * - Port group
     - Hold slack at FF (ps)
   * - ``eq_valid``
     - 5.1
   * - ``eq_*`` data
     - 7.3
   * - ``scan_in``
     - 11.4
   * - ``rst_n``
     - 15.8
   * - ``cfg_id``
     - 45.0
   * - ``cfg_in_data``, ``cfg_in_valid``, ``sync_in``
     - 55.6, 82.4, 90.9
   * - ``err_*``, ``err_valid``
     - 68.3, 90.7
   * - ``dm_*``, ``dm_valid``
     - 70.6, 107.1
   * - ``cfg_out_*``, ``sync_out``, ``scan_out``
     - 127.5, 126.3, 59.3

Reset
-----

``rst_n`` is synchronous and must be held low for at least four cycles.
Resetting one instance alone is allowed, and returns only that instance to
its reset configuration, so the top must send its packets again and follow
them with a sync.

Let r be the first edge at which the instance samples ``rst_n`` low and R
the first at which it samples it high again. Its north ports
(``cfg_out_valid``, ``cfg_out_data`` and ``sync_out``) are zero from edge
r+2 to edge R+1. Bytes and syncs that it samples at edge r or earlier still
reach the instances above, and those that it samples from r+1 to R are lost
to them. For a broadcast packet, which instances of a stack take it when
instance 1 is reset:

.. list-table::
   :header-rows: 1

   * - Where the packet meets the reset of instance 1
     - Instances that take it
   * - Fourth byte sampled at edge r
     - 0, 2 and 3
   * - Fourth byte sampled at edge r+1
     - 0
   * - First byte sampled at edge R-2, R-1 or R
     - 0
   * - First byte sampled at edge R+1
     - 0, 1, 2 and 3

The instances above drop a cut packet because they receive it as a fragment.

Power
-----

VDD and VSS are M9 straps 1.6 µm wide that run the full height of the block,
at a pitch of 21.6 µm for each net, VDD from x = 3.854 µm and VSS from
x = 14.654 µm (10 VDD and 9 VSS straps). The straps of stacked instances meet
at the same x. The tiles' own supply pins are on M5 and are joined inside the
block.

The specification allows a static drop of 2% on each rail, shared between
the tile (0.5%), the block's grid (1.5%) and the chip. Sign-off measures, in run r13:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile, fed at its M5 pins
     - Block's grid, fed at its M9 pins
     - Sum
     - Left to the chip's grid
   * - VDD
     - 0.33%
     - 0.64%
     - 0.97%
     - 1.03%
   * - VSS
     - 0.25%
     - 0.64%
     - 0.89%
     - 1.11%

Each figure is the worst point of its own run, so the sum is taken as the
drop from the block's pins to a tile's cells. The chip's grid must hold its own drop to the block's M9 pins within the last
column.

Test
----

Every flip-flop is a scan flop, and every clock gate takes ``scan_en`` on its
test input. ``scan_en`` and the 52 ``scan_in`` and ``scan_out`` ports are on
the west edge. Shift runs at up to 100 MHz (the shift mode's 10 ns clock).

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops a chain
     - Output polarity
   * - 3t to 3t+2, for tile t from 0 to 15
     - Tile t
     - 659
     - Inverted
   * - 48 to 51
     - Top
     - 776 (778 on chain 49 from Release 1.1)
     - As shifted in

Every scan flop of the kit drives the next one from its inverting output, so
a chain of odd length puts its bits out inverted. The 34,736 flops of the
block lie on these chains, and 34,738 from Release 1.1.

Release notes
-------------

Release 1.0 is the 15.0 GBd tile and block. From Release 1.1 the loop's
frequency can be held by firmware (``CTRL`` bit 1), a change made as an ECO
on the routed Release 1.0 block. Release 1.2 adds a 16.0 GBd grade, the same
design at 1.0 GHz in the same outlines and with the same pins, for chips with
four subcarriers of 16.0 GBd. Release 1.3 is a new base of the 15.0 GBd block
with spare cells in the tile and the top, inserted into the signed-off
layouts, so that a later fix can be made in the metal layers alone. Release
1.4 is the first such change: a loop restart that firmware writes after a
loss of lock, wired from the spares of the Release 1.3 block in its metal and
via layers. Release 1.5 is a new base of the 15.0 GBd block, laid out anew for
lower power with the Release 1.4 function, in the same outlines and pins.
Release 1.6 gives Release 1.5's design a phase detector that takes the
corner of its quadrant for the corner points, so that the loop locks only at
a quarter turn, and lays both levels out anew.

The phase detector of Releases 1.0 to 1.5 can hold the loop for good 11° to
36° from a quarter turn, so only Release 1.6 is offered to a chip. The
project's sources are those of Release 1.6. The earlier releases' sources,
patches and flows stay in the tree and build at commit c3093e7, whose
``make signoff`` signs them off.

.. list-table::
   :header-rows: 1

   * - Release
     - Configurations it adds
     - Commit
     - Record and release runs
   * - 1.0
     - ``cpr_tile``, ``gibli_cpr``
     - a939d43
     - r13
   * - 1.1
     - ``gibli_cpr_eco``
     - 4996c35
     - r14, r15
   * - 1.2
     - ``cpr_tile_16gbd``, ``gibli_cpr_16gbd``
     - c52f96d
     - r18, r19
   * - 1.3
     - ``cpr_tile_spare``, ``gibli_cpr_spare``
     - e41f97a
     - r21, r22, r23 (on 25df2aa)
   * - 1.4
     - ``gibli_cpr_restart``, over the tile ``cpr_tile_spare``
     - 819a89c
     - r24, r25
   * - 1.5
     - ``cpr_tile_low_power``, ``gibli_cpr_low_power``
     - 9b1e38b
     - r28, r30 (on f411cae)
   * - 1.6
     - none, the configurations of Release 1.5 take its design
     - f2c7adf
     - r31, r32

The commits of Releases 1.0 and 1.1 are those of their release runs. Every
release run rebuilds the layouts of the earlier releases too. The release run
r29 on a fresh clone of 9b1e38b rebuilt every layout of Releases 1.0 to 1.5
and signed Releases 1.0 to 1.4 off again, and r30 applied the release bars to
Release 1.5 (Gibli-CPR run record r29). Commit c3093e7 holds the same sources
and flows for Releases 1.0 to 1.5 and the last run of r29.

Targets of each release
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is commit 819a89c. Its column gives the figures of its record
run (r24) and of the release run r25 on a fresh clone of 819a89c. Later
commits hold documents, run records and the scale of the restart's picture.

Release 1.3 is commit e41f97a. Its column gives the figures of its record run
and project checks (r21), which the release runs r22 and r23 repeated on the
same databases, and r22's own where the row names it. Run r23 was made on
commit 25df2aa, which differs from e41f97a in documents and run records only.

Release 1.2 is commit c52f96d, and its release run is r19. The 15.0 GBd
column gives the figures of Release 1.1 (and of Release 1.0 where the row
says so) from r15, which r19 repeated with the same databases. The 16.0 GBd
column gives those of the grade's record run and project checks (r18), which
r19 repeated on the same databases, and r19's own where the row names it.
Each release's own subsection below gives its release run.

.. list-table::
   :header-rows: 1
   :widths: 19 12 16 15 16 15 7

   * - Target
     - Limit
     - 15.0 GBd, 937.5 MHz (run)
     - Spare base, 937.5 MHz (run)
     - Loop restart, 1.4 (run)
     - 16.0 GBd, 1.0 GHz (run)
     - Status
   * - Sign-off of the tile, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (r15, r19)
     - SIGNOFF PASS, 28 checks (r21)
     - the spare base's tile, SIGNOFF PASS, 29 checks (r25)
     - SIGNOFF PASS, 29 checks with the record (r19)
     - met
   * - Sign-off of the block, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks for 1.0 and 31 for 1.1 (r15, r19)
     - SIGNOFF PASS, 30 checks (r21)
     - SIGNOFF PASS, 31 checks (r25), 30 with the record (r24)
     - SIGNOFF PASS, 31 checks (r19)
     - met
   * - The ECO against the routed 1.0 block: cells added, removed and
       moved, nets rerouted
     - ≤ 395, ≤ 393, 0, ≤ 1,064 (the ECO's own goals)
     - 357, 280, 0, 812 (r15)
     - not an ECO
     - not this change
     - not an ECO
     - met
   * - The restart against the routed 1.3 block: cells added, removed,
       resized and moved, nets rerouted
     - 0, 0, 0, 0, ≤ 54 (the restart's own goals)
     - not this change
     - not this change
     - 0, 0, 0, 0, 35 (r24, r25)
     - not this change
     - met
   * - Mask layers that the restart changes
     - metal and via layers only
     - not this change
     - not this change
     - M2 to M7 and V1 to V6; no base layer, no cell added, removed or
       moved (r25, layer comparison)
     - not this change
     - met
   * - Drop-in: outline, ports, pin shapes and pin order of the 15.0 GBd
       levels
     - sign-off ``[frozen]``
     - the reference
     - tile and block 7 of 7, with placement, clock tree and netlist (r21)
     - block 6 of 6 against the 1.3 block, with base layers and clock tree (r24, r25)
     - tile and block 4 of 4 (r18)
     - met
   * - Outline of the tile
     - ≤ 3,838 µm²
     - 3,837.9 µm², 197.424 × 19.44 µm (r15)
     - the same (r21)
     - the same (r25)
     - the same (r18)
     - met
   * - Outline of the block, twice as tall as wide
     - ≤ 84,215 µm²
     - 84,214 µm², 205.2 × 410.4 µm (r15)
     - the same (r21)
     - the same (r25)
     - the same (r18)
     - met
   * - Setup at SS with 5% OCV and 30 ps uncertainty
     - slack ≥ 0
     - tile +37.8 ps, block +66.8 ps (+72.6 ps in 1.0) (r15)
     - tile +37.4 ps, block +66.8 ps (r21)
     - tile +37.4 ps (1.3's), block +66.7 ps (r24)
     - tile +41.1 ps, block +54.7 ps (r18)
     - met
   * - Hold at SS and FF with 8 ps uncertainty
     - slack ≥ 0
     - tile +6.5 ps, block +5.5 ps (+5.1 ps in 1.0), at FF (r15)
     - tile +6.6 ps, block +6.6 ps, at FF (r21)
     - tile +6.6 ps (1.3's), block +4.3 ps, at FF (r24)
     - tile +8.9 ps, block +4.3 ps, at FF (r18)
     - met
   * - Port budgets: west in 430 ps, errors out 480 ps, east out 430 ps,
       configuration and sync 530 ps
     - sign-off timing
     - met in both modes at every corner (r15)
     - met in both modes at every corner (r21)
     - met in both modes at every corner (r24, r25)
     - met in both modes at every corner (r18)
     - met
   * - Flat timing with every tile inside: setup and hold
     - slack ≥ 0
     - +29.3 ps at SS, +4.4 ps at FF (r15, flat check)
     - +28.7 ps at SS, +4.4 ps at FF (r21, flat check)
     - +28.7 ps at SS, +1.8 ps at FF (r25, flat check)
     - +32.5 ps at SS, +4.3 ps at FF (r18, flat check)
     - met
   * - Clock insertion delay across the hierarchy at SS
     - ≤ 600 ps
     - 489.1 ps, flat (r15, flat check)
     - 489.1 ps, flat (r21, flat check)
     - 489.1 ps, flat (r25, flat check)
     - 494.8 ps, flat (r18, flat check)
     - met
   * - Clock skew across the hierarchy
     - ≤ 100 ps
     - 33.6 ps at SS, 23.0 ps at FF, flat (r15, flat check)
     - 33.6 ps at SS, 23.0 ps at FF, flat (r21, flat check)
     - 33.4 ps at SS, 22.9 ps at FF, flat (r25, flat check)
     - 39.8 ps at SS, 32.1 ps at FF, flat (r18, flat check)
     - met
   * - SLVT share of cells
     - ≤ 25%
     - 0% at both levels, routed (r15, project check)
     - 0% at both levels, routed (r21, project check)
     - 0% at both levels, routed (r25, project check)
     - tile 7.1%, top 7.8%, whole block 7.2% (r18, project check)
     - met
   * - Idle power against full load, testbench activity
     - ≤ 15%
     - 1.5%, 2.80 mW against 182.41 mW (r15, project check)
     - 1.5%, 2.80 mW against 182.43 mW (r21, project check)
     - 1.5%, 2.80 mW against 182.43 mW (r25, project check)
     - 1.9%, 3.74 mW against 196.13 mW at 1.0 GHz (r18, project check)
     - met
   * - Power at full load, sign-off's workload at TT
     - reported
     - tile 11.41 mW, block 198.1 mW (r15)
     - tile 11.41 mW, block 198.2 mW (r21)
     - tile 11.41 mW, block 198.2 mW (r24)
     - tile 12.27 mW, block 212.9 mW (r18)
     - reported
   * - Leakage at TT and SS, block with its tiles
     - reported
     - 0.12 mW and 1.25 mW (``make leakage``)
     - 0.12 mW and 1.26 mW (``make leakage``)
     - 0.12 mW and 1.26 mW (``make restart-leakage``)
     - 0.28 mW and 2.12 mW (``make leakage``)
     - reported
   * - Liberty views against the extracted levels, SS, TT, FF
     - ≤ 10 ps
     - 0.88 ps worst (r15, project check)
     - 0.88 ps worst (r21, project check)
     - 0.88 ps worst (r25, project check)
     - 0.85 ps worst (r18, project check)
     - met
   * - Static IR drop on each rail
     - tile ≤ 0.5%, block ≤ 1.5%
     - tile 0.33% (VDD), block 0.64% (VDD) (r15)
     - tile 0.33% (VDD), block 0.64% (VDD) (r21)
     - tile 0.33% (VDD), block 0.64% (VDD) (r24)
     - tile 0.25%, block 0.65% (r19)
     - met
   * - Throughput
     - 16 symbols a cycle
     - 16.0 (r15, testbench, workload)
     - 16.0 (r21, testbench, workload)
     - 16.0 (r24, testbench, workload)
     - 16.0 (r18, testbench, workload)
     - met
   * - Error return
     - ≤ 9 cycles
     - 6 (r15, testbench)
     - 6 (r21, testbench)
     - 6 (r24, testbench)
     - 6 (r18, testbench)
     - met
   * - Phase loop delay
     - ≤ 13 cycles
     - 11 (r15, testbench, step)
     - 11 (r21, testbench, step)
     - 11 (r24, testbench, step)
     - 11 (r18, testbench, step)
     - met
   * - Tile utilization at the start
     - 60%
     - 59.4% at the floorplan (r05; r10's core is 2 µm² smaller)
     - the 15.0 GBd floorplan
     - the 15.0 GBd floorplan
     - the 15.0 GBd floorplan
     - met
   * - Channels between tiles
     - ≤ 12 µm
     - 4.32 µm (r15, floorplan check)
     - 4.32 µm (r21, floorplan check)
     - 4.32 µm (r25, floorplan check)
     - 4.32 µm (r18, floorplan check)
     - met
   * - Coverage of lines and branches
     - ≥ 90%
     - 100% and 100% at both levels and on the 1.1 RTL (r15)
     - 100% and 100% at both levels (r21)
     - 100% and 100% of the block (r24, r25)
     - 100% and 100% at both levels (r18)
     - met
   * - Mutants caught, all and control
     - ≥ 85% and ≥ 70%
     - tile 96.7% and 85%, block 90% and 90% in both releases (r15)
     - tile 96.7% and 85%, block 90% and 90% (r21)
     - block 93.3% and 100%, drawn in the top's configuration and top modules (r25)
     - tile 96.7% and 85%, block 90% and 90% (r18)
     - met
   * - Synthesized cells, tile and the top's own
     - ≤ 30,000 and ≤ 27,000
     - 14,735 and 13,101 (13,159 in 1.0) (r15); about 249,000 in the whole
       block
     - those of Releases 1.0 and 1.1
     - 13,236 in the patched top, for the proofs; the layout keeps 1.3's cells (r24)
     - 15,062 and 13,308 (r18)
     - met
   * - Standalone hand-off constraints against sign-off
     - port slack within 1 ps
     - 0.001 ps worst, every port, both modes and levels, both releases (r15, project check)
     - 0.001 ps worst, 20 of 20 (r21, project check)
     - 0.001 ps worst, 20 of 20 (r25, project check)
     - 0.001 ps worst, 20 of 20 (r18, project check)
     - met
   * - Spares: count and share of each level's logic cells
     - about 1 to 2%
     - none
     - tile 208 (1.26%), top 585 (2.40%) (r21, spare check)
     - the top's 13 used and 572 free, the tile's 208 free (r25, spare check)
     - none
     - tile met, top 0.4 points over
   * - A spare of each kind within every logic cell's reach
     - the reach of its own output, 15% of the period
     - none
     - every cell, least margin 4.8 µm in the tile and 2.4 µm in the top (r21, spare check)
     - every used spare within reach, least margin 19.9 µm; a free spare no longer reaches some cells (r25, spare check)
     - none
     - met
   * - Routed netlists against the RTL, equivalence proof
     - proved
     - the ECO'd block (r15)
     - tile and block, each from a reset (r21)
     - the block against the patched RTL, from a reset (r25)
     - not run
     - met

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the frequency hold, ``CTRL`` bit 1 (Gibli-CPR interface,
Frequency hold). Firmware written for Release 1.0 must write the bit as zero,
because a set bit now holds the loop's integrator, and written together with
an enable it keeps the frequency at zero so that an offset is never pulled
in. Nothing else changes for the chip: ports, pins, outline, latencies,
supply pins, scan ports and the tile are those of Release 1.0. The two new
registers are scan flops on chain 49, which grows from 776 to 778 flops.

The change was made as an ECO on the routed 1.0 block, so ``make handoff``
writes the Release 1.1 views to ``build/eco/handoff``, with their own
``MANIFEST.csv``, beside those of Release 1.0 in ``build/handoff``. By
SHA-256 (the hand-offs of r15), every view of the tile is identical, and
so is the block's LEF abstract. The block's GDS, netlist, SPEF, Liberty views and standalone
constraints changed. The standalone constraints changed because the block's
register nearest the mean clock arrival is another one at each corner, and
the delays are given against it.

The port timing of the block moved by less than 3 ps, except for the static
strap ``cfg_id``, whose new compare logic in the copied cone of the hold's
shadow register is longer. The worst slack of each port group, from the
sign-off runs' own tables (r15, whose figures equal those of r13 and r14):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS, 1.0 (ps)
     - Setup at SS, 1.1 (ps)
     - Hold at FF, 1.0 (ps)
     - Hold at FF, 1.1 (ps)
   * - ``cfg_id``
     - +146.6
     - +94.0
     - +45.0
     - +43.7
   * - ``cfg_in_data``
     - +151.2
     - +151.6
     - +55.6
     - +55.6
   * - ``cfg_in_valid``
     - +158.0
     - +158.4
     - +82.4
     - +82.4
   * - ``cfg_out_data``
     - +156.2
     - +155.8
     - +127.5
     - +127.5
   * - ``cfg_out_valid``
     - +183.0
     - +182.6
     - +135.9
     - +135.9
   * - ``dm_*``
     - +257.1
     - +256.8
     - +70.6
     - +70.5
   * - ``dm_valid``
     - +324.7
     - +324.2
     - +107.1
     - +107.1
   * - ``eq_*``
     - +324.1
     - +324.4
     - +7.3
     - +7.3
   * - ``eq_valid``
     - +408.1
     - +407.9
     - +5.1
     - +5.5
   * - ``err_*``
     - +335.9
     - +335.6
     - +68.3
     - +68.3
   * - ``err_valid``
     - +320.2
     - +317.7
     - +90.7
     - +91.9
   * - ``rst_n``
     - +285.0
     - +285.4
     - +15.8
     - +15.7
   * - ``scan_in``
     - +137.4
     - +137.8
     - +11.4
     - +11.5
   * - ``scan_out``
     - +172.6
     - +172.2
     - +59.3
     - +59.3
   * - ``sync_in``
     - +127.7
     - +128.1
     - +90.9
     - +90.9
   * - ``sync_out``
     - +210.0
     - +209.6
     - +126.3
     - +126.3

The 1.0 sources are unchanged, and ``make`` still builds and signs off
Release 1.0 from them. The change is the patch ``eco/freq_hold.patch``, which
``make eco-tree`` applies to a copy of the sources. ``make eco-route``
synthesizes the patched top, copies the fan-in cones of the changed registers
into the routed 1.0 block, places and repairs the new cells with every other
cell locked, and reroutes the touched nets incrementally. The ECO'd block has
its own sign-off configuration, ``signoff/gibli_cpr_eco.toml``, with the
block's locked limits, a ``[frozen]`` table against the routed 1.0 block and
goals on the cells and nets that the ECO changes. Run r14 records the stage,
and the picture below shows the 357 cells that it added (red) in the control
band.

.. image:: images/gibli_cpr_eco_cells.png
   :width: 450
   :alt: cells that the ECO added, red over the control band's placement

The tile's RTL is frozen at commit 1926bc1. The top's configuration and
control changed after the freeze, in commit f347e06, for findings R11, R13
and R14 of the design review, and in Release 1.1 by the patch. Findings R20
to R25 cover the change.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the 16.0 GBd grade, in which ``core_clk`` runs at 1.0 GHz
(16.0 GBd over 16 slots). It is a second implementation of the Release 1.1
RTL, cycle for cycle the same design at its ports, so the chip's firmware and
test programs serve both grades. The grade's tile and block have the outline,
ports, pin shapes and pin order of the 15.0 GBd tile and of the Release 1.1
block, so the chip's floorplan takes either grade unchanged. Sign-off's
``[frozen]`` check holds this against the routed 15.0 GBd layouts, and in
the grade's LEF abstracts the size and every ``PIN`` entry, supply pins
included, equal those of Release 1.1 to the text. Only the obstructions
differ. The latencies in cycles, the scan chains (52, the top's longest of
778 flops) and the supply pins are those of Release 1.1.

``make handoff`` writes the grade's views to ``build/16gbd/handoff`` with
their own ``MANIFEST.csv``, beside those of Release 1.0 in ``build/handoff``
and Release 1.1 in ``build/eco/handoff``. Every view of the grade differs
from Release 1.1's by SHA-256, since both levels are placed and routed anew:
GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and the standalone
constraints of each mode and corner.

The clock keeps its name and pin. The port budgets are those of the 15.0 GBd
grade in ps, and count from the mean clock arrival at the block's registers,
442.2 ps at SS in run r18 (442.5 ps in Release 1.1). In flat timing with every
tile inside, the latest register takes the clock 494.8 ps after the pin at SS
(489.1 ps in Release 1.1), and the skew over all registers is 39.8 ps
(33.6 ps). The flat check's paths between the levels, ports and scan paths
included, are top to tile +64.0 ps setup at SS and +16.5 ps hold at FF, and tile to top +106.3 ps and +22.0 ps (r22, and the same in r23). The worst slack of each port group, from the sign-off runs' own
tables (r15 for Release 1.1, r18 for the grade), with the grade's slack at its
shorter period:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS, 1.1, 1.0667 ns (ps)
     - Setup at SS, 1.2, 1.0 ns (ps)
     - Hold at FF, 1.1, 1.0667 ns (ps)
     - Hold at FF, 1.2, 1.0 ns (ps)
   * - ``cfg_id``
     - +94.0
     - +108.0
     - +43.7
     - +36.7
   * - ``cfg_in_data``
     - +151.6
     - +114.4
     - +55.6
     - +49.4
   * - ``cfg_in_valid``
     - +158.4
     - +116.3
     - +82.4
     - +87.6
   * - ``cfg_out_data``
     - +155.8
     - +91.5
     - +127.5
     - +135.3
   * - ``cfg_out_valid``
     - +182.6
     - +135.7
     - +135.9
     - +138.0
   * - ``dm_*``
     - +256.8
     - +282.1
     - +70.5
     - +67.7
   * - ``dm_valid``
     - +324.2
     - +261.6
     - +107.1
     - +104.0
   * - ``eq_*``
     - +324.4
     - +241.3
     - +7.3
     - +10.4
   * - ``eq_valid``
     - +407.9
     - +317.0
     - +5.5
     - +12.3
   * - ``err_*``
     - +335.6
     - +251.4
     - +68.3
     - +71.0
   * - ``err_valid``
     - +317.7
     - +210.0
     - +91.9
     - +113.6
   * - ``rst_n``
     - +285.4
     - +200.8
     - +15.7
     - +17.9
   * - ``scan_in``
     - +137.8
     - +64.9
     - +11.5
     - +14.0
   * - ``scan_out``
     - +172.2
     - +132.2
     - +59.3
     - +70.5
   * - ``sync_in``
     - +128.1
     - +132.7
     - +90.9
     - +66.0
   * - ``sync_out``
     - +209.6
     - +115.7
     - +126.3
     - +156.4

Power at full load is sign-off's workload at TT with each tile counted by
its own run, and idle power is the project's check, both at the grade's
clock. Leakage is that of the routed cells (``make leakage``), the block's
with its 16 tiles:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 937.5 MHz
     - Release 1.2, 1.0 GHz
   * - Tile at full load
     - 11.41 mW
     - 12.27 mW
   * - Block at full load
     - 198.1 mW
     - 212.9 mW
   * - Block idle, against full load in the same simulation
     - 2.80 mW of 182.41 mW (1.5%)
     - 3.74 mW of 196.13 mW (1.9%)
   * - Tile leakage at TT and SS
     - 6.9 µW, 71.4 µW
     - 15.7 µW, 119.2 µW
   * - Block leakage at TT and SS
     - 0.12 mW, 1.25 mW
     - 0.28 mW, 2.12 mW
   * - SLVT share, tile, top and whole block
     - 0%
     - 7.1%, 7.8%, 7.2%

The release run r19, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit c52f96d (234 minutes), rebuilt the tile and block of Release
1.0, the ECO'd block of Release 1.1 and both levels of the 16.0 GBd grade
from the committed files, and
gave SIGNOFF PASS with the release bars for all five configurations
(``cpr_tile`` 28 checks, ``gibli_cpr`` 30, ``gibli_cpr_eco`` 31,
``cpr_tile_16gbd`` 29, ``gibli_cpr_16gbd`` 31). Every project check passed on
each routed block. The routed databases keep r15's SHA-256 (``a1d8928f``,
``2fbfe914``, ``607512ac``) and r18's for the grade (``577b58c6``,
``ecf0805d``). No item stands in a pending list. Later commits hold run
records, documents and a fix to the grade's standalone sign-off target.

The 16.0 GBd grade is chosen by make: ``make GRADE=16gbd`` runs the same
stage scripts in ``build/16gbd``, with the settings of
``flow/grade_16gbd/settings.mk``. These are the grade's functional
constraints (``constraints/*_16gbd_func.sdc``, the period alone changed),
SLVT cells offered to the layout's timing repair, the Release 1.1 block
sources from ``make eco-tree``, the tile's pins fixed where the 15.0 GBd
tile has them, and design files with the 1.0 ns clock for sign-off's
benches. Its configurations are ``signoff/cpr_tile_16gbd.toml`` and
``signoff/gibli_cpr_16gbd.toml``, each with a ``[frozen]`` table that holds
the outline, ports, pins and pin order of the 15.0 GBd level. The plan
(Gibli-CPR floorplan, 16.0 GBd grade) derived the budget before the first
layout, and findings R26 to R29 of its review are in the design review. Both
levels closed at their first layout (r17), with 7.1% SLVT in the tile and
7.2% over the whole block.

.. image:: images/gibli_cpr_16gbd_route.png
   :width: 150
   :alt: routed 16.0 GBd block, 16 tiles in a column with the control band at mid-height

Releases 1.0 and 1.1 are built as before from the same files. The grade
added make variables for each level's functional constraints, the tile's
grid stage and the power bench's options, and an environment variable for
the constraint file that the hand-off and power scripts read, all with the
15.0 GBd values unchanged. The 1.0 and 1.1 stage inputs are unchanged, so
their databases keep the SHA-256 of r15 in the working build (``a1d8928f``,
``2fbfe914``, ``607512ac``).

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new base of the 15.0 GBd block with spare cells, for a chip
that goes to the fab again and wants later fixes in the metal layers alone.
Its function is that of Release 1.1, cycle for cycle, and its tile and block
keep the outline, ports, pin shapes and pin order of Release 1.1, so it drops
into the same place. Sign-off's ``[frozen]`` check also holds the placement,
clock tree and netlist of every signed-off cell against the routed Release
1.0 tile and Release 1.1 block: the spares were inserted into the fill, and
only they and their tie cells were added. Firmware, test programs, scan
chains (52, the top's longest of 778 flops), latencies and supply pins are
those of Release 1.1.

Each tile holds 16 modules of 13 spares and the top 65 modules of nine, each
module with its own TIELOx1 that ties every spare input low. Every spare
output is open, and the spare flops are tied off the clock and stand off the
scan chains. ``make handoff`` writes the base's views to
``build/spare/handoff`` with their ``MANIFEST.csv``, and ``spares.csv`` there
lists every spare and tie cell with its kind, master, level, module and place
in µm, for the ECO that uses them.

By SHA-256 (the hand-offs of r21 against those of Release 1.1), the LEF
abstracts of both levels are identical. The GDS, netlists, SPEF and Liberty
views of both levels differ, because the cells and tie wires were added. The
standalone constraints give the same port delays, but against another
reference register, since the register nearest the mean clock arrival
changed (``valid[7]`` to ``u_hold_line.g_stage[11].held[12]`` in the tile at
SS).

The spares cost almost nothing in timing and power, because every
signed-off cell and its wires stayed where they were and the spares hold
still. Against the signed-off Release 1.1 layouts (sign-off runs r15 and
r21, the project's checks of r15 and r21, and ``make leakage``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Tile setup at SS, hold at FF
     - +37.8 ps, +6.5 ps
     - +37.4 ps, +6.6 ps
   * - Block setup at SS, hold at FF
     - +66.8 ps, +5.5 ps
     - +66.8 ps, +6.6 ps
   * - Flat setup at SS, hold at FF
     - +29.3 ps, +4.4 ps
     - +28.7 ps, +4.4 ps
   * - Top to tile and tile to top, setup at SS, hold at FF
     - +146.3 and +121.3 ps, +6.3 and +24.3 ps
     - +146.4 and +121.2 ps, +6.3 and +24.3 ps
   * - Tile at full load
     - 11.41 mW
     - 11.41 mW
   * - Block at full load
     - 198.14 mW
     - 198.16 mW
   * - Block idle, against full load in the same simulation
     - 2.80 mW of 182.41 mW (1.5%)
     - 2.80 mW of 182.43 mW (1.5%)
   * - Tile leakage at TT and SS
     - 6.88 µW, 71.45 µW
     - 6.90 µW, 71.72 µW
   * - Block leakage with its 16 tiles, TT and SS
     - 119.8 µW, 1,249.9 µW
     - 120.2 µW, 1,255.2 µW
   * - Static IR drop on VDD, tile and block
     - 0.33%, 0.64%
     - 0.33%, 0.64%
   * - Placed cells, tile and the top's own
     - 16,449 and 24,369
     - 16,673 and 25,019
   * - Cells added, removed and moved against the start, nets rerouted
     - 
     - tile 224, 0, 0, 40; top 650, 0, 0, 110

Leakage rose by 0.4% and idle power by the same few microwatts, and IR drop
did not move at the second decimal. The tie wires and the router's moves of
neighbouring wires changed slack by less than 1.2 ps. Hold in the block
rose from +5.5 to +6.6 ps at FF; which path moved was not traced.

The release run r23, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 25df2aa (112 minutes, one command with no step by hand),
rebuilt the layouts of Releases 1.0, 1.1 and 1.2 and of the spare base from
the committed files, and gave SIGNOFF PASS with the release bars for all
seven configurations (``cpr_tile`` 28 checks, ``gibli_cpr`` 30,
``gibli_cpr_eco`` 31, ``cpr_tile_16gbd`` 29, ``gibli_cpr_16gbd`` 31,
``cpr_tile_spare`` 29, ``gibli_cpr_spare`` 31). Every project check passed on
each routed block of every release, the spare check and the proofs of the
spare base's routed netlists among them. The routed databases keep the
SHA-256 of r19 (``a1d8928f``, ``2fbfe914``, ``607512ac``, ``577b58c6``,
``ecf0805d``) and of r21 for the spare base (``d6ef2f46``, ``eecb4163``). The
tiles ran side by side at 5 threads and the blocks one at a time at 12,
peaking at 5.4 to 6.3 GiB and 23.9 to 24.6 GiB.

The earlier release run r22 gave the same verdicts but was not one clean
``make signoff``. The first pass at commit fe15e43 let the 1.0 block start
before its tile's run had ended, so its power and levels checks, which read
that run, failed, and the make order that kept the blocks one at a time then
held back every later block. The remaining block sign-offs ran by the
Makefile's command in two lanes, and each release's checks by its make
targets, after commit e41f97a had put back the wait for the tile and kept the
blocks apart by a lock. Run r22 records each step, and r23 the clean run. No
item stands in a pending list.

The spare base is chosen by make: ``make BASE=spare`` builds it in
``build/spare`` with the settings of ``flow/spare/settings.mk``. Its route
stage inserts the spares into the routed Release 1.0 tile and Release 1.1
block (``flow/spare/insert.tcl``) with every other cell held, and routes their
ties incrementally, and the released final stage then fills and extracts. The
plan (Gibli-CPR floorplan, Spare cells) derives the reach of each logic master
from the wire that a fix can afford at SS, the grid and the mix, and its
layouts show the spares of the tile and of the top. Findings R30 to R37 of
its review are in the design review. The configurations
``signoff/cpr_tile_spare.toml`` and ``signoff/gibli_cpr_spare.toml`` hold, in
their ``[frozen]`` tables, the ports, pins, pin order, outline, placement,
clock tree and netlist of the start, with the spares excepted. The project's
spare check (``make BASE=spare spare-check``) counts the spares, measures
every logic cell against its reach, and checks the ties and open outputs, and
the hand-off lists every spare in ``build/spare/handoff/spares.csv``. Runs r20
and r21 record the layouts, the review's effect and the sign-off.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the loop restart, ``RESTART`` at address 0x03 (Gibli-CPR
interface, Loop restart), as a metal-only change of the Release 1.3 block.
Every cell, the fill among them, keeps its master and place, and the tile is
that of Release 1.3, so only the metal and via masks of the block change
and a chip built on the Release 1.3 base takes it with new metal masks alone.
Ports, pins, outline, latencies, supply pins and the scan ports are those of
Release 1.3.

Firmware restarts the loop by writing 1 to ``RESTART`` bit 0, for the
instance or by broadcast, and the next frame sync commits it. It uses the
restart when the loop has lost lock, in place of a disable and an enable,
which drop symbols. Releases before 1.4 and the 16.0 GBd grade ignore the
address, so firmware may write it to any release, but gets no restart before
1.4 and has no way to read back whether the part restarted. A restart does
not start the loop from rest, because the errors of the symbols in flight
still reach it: a restart that must start from rest is written together with
``CTRL`` ``freq_hold`` = 1 (with the present enable), and the hold is released
by a later sync, at least 10 cycles after the restart's commit. Firmware
written for an earlier release must not write address 0x03.

The armed restart is a spare flop clocked from a leaf of the free-running
clock of the configuration registers, and it sits on chain 49, which grows
from 778 to 779 flops. The other three chains keep 776 flops.

The block's figures against the signed-off Release 1.3 layouts, from the
record runs (r21 and r24), the project checks of the release runs (r23 and
r25) and ``make leakage`` on the routed levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack of the block at SS, sign-off
     - +66.8 ps
     - +66.7 ps
   * - Hold slack of the block at FF, sign-off
     - +6.6 ps
     - +4.3 ps
   * - Flat setup at SS and hold at FF, every tile inside
     - +28.7 ps, +4.4 ps
     - +28.7 ps, +1.8 ps
   * - Paths from the top into the tiles, setup at SS and hold at FF
     - +146.4 ps, +6.3 ps
     - +146.2 ps, +6.3 ps
   * - Paths from the tiles to the top, setup at SS and hold at FF
     - +121.2 ps, +24.3 ps
     - +121.4 ps, +24.3 ps
   * - Power at full load, sign-off's workload at TT
     - 198.16 mW
     - 198.16 mW
   * - Idle power against full load, testbench activity
     - 2.80 mW against 182.43 mW (1.5%)
     - 2.80 mW against 182.43 mW (1.5%)
   * - Leakage of the block with its tiles at TT and SS
     - 120.21 µW, 1,255.20 µW
     - 120.21 µW, 1,255.25 µW
   * - Static IR drop on VDD
     - 0.64%
     - 0.64%
   * - Nets rerouted against the start
     - 110, against the routed Release 1.1 block
     - 35, against the routed Release 1.3 block
   * - Spares of the top used and free
     - 0 and 585
     - 13 and 572

Both hold figures lost some 2.5 ps on the same path, from the input
``eq_valid`` to ``u_control.valid_q1``. That flop shares its clock leaf with
the restart's flop, whose load made the leaf 1.3 ps slower and raised the
flop's hold time by 1.3 ps. A top that times the block by its Liberty view
gets the new hold requirement of ``eq_valid`` from the Release 1.4 views. The
restart's spares now switch with the configuration logic, which adds 4 nW at
TT and 56 nW at SS to the top's leakage.

The mask layers whose shapes differ from Release 1.3 are M2 to M7 and V1 to
V6, from a layer-by-layer comparison of the two blocks' GDS files (``make
restart-layers``, ``scripts/gds_layers.py``). Every base layer and M1, M8,
M9, V7 and V8 are equal, and no cell instance is added, removed or moved.

By SHA-256 (the hand-off of Release 1.4 against that of Release 1.3), the
tile's GDS, LEF, netlist, SPEF, Liberty views and standalone constraints and
the block's LEF abstract are identical. The block's GDS, netlist, SPEF,
Liberty views and standalone constraints differ, and ``spares.csv`` marks
the 13 spares that the restart took (``used, drives NET``), so that the next
change takes only free ones.

Port budgets in the standalone constraints count from the clock pin of one
reference register, the one whose clock arrives nearest the mean arrival of
the level's port registers at that corner. Each release's layout has its own
arrivals, so the reference differs between releases and corners, although
the port delays do not:

.. list-table::
   :header-rows: 1

   * - Block corner
     - Release 1.3
     - Release 1.4
   * - SS
     - ``u_search.spacing_line[8][10]``
     - ``u_search.offset_sin_negated_q[1][8]``
   * - TT
     - ``u_search.distance_q[359]``
     - ``u_search.distance_q[410]``
   * - FF
     - ``u_config.header_id[1]``
     - ``u_offsets.g_magnitude[2].sin_q[8]``

The one change that an integrator makes when a new base drops in is to take
the new release's constraint files as a set, in place of the old ones. A top
whose own constraints copy the reference pin takes the new name from the
first ``-reference_pin`` of the new file for each corner.

The release run r25, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 819a89c (151 minutes, one command), rebuilt every layout of
Releases 1.0 to 1.3 from the committed files, made the restart on the routed
Release 1.3 block, and gave SIGNOFF PASS with the release bars for all eight
configurations (``cpr_tile`` 28 checks, ``gibli_cpr`` 30, ``gibli_cpr_eco``
31, ``cpr_tile_16gbd`` 29, ``gibli_cpr_16gbd`` 31, ``cpr_tile_spare`` 29,
``gibli_cpr_spare`` 31, ``gibli_cpr_restart`` 31). Every project check passed
on each routed block, and the routed databases of Releases 1.0 to 1.3 keep the
SHA-256 of r23 (``a1d8928f``, ``2fbfe914``, ``607512ac``, ``577b58c6``,
``ecf0805d``, ``d6ef2f46``, ``eecb4163``). The restart's own record run is
r24.

The restart is a make variant with its own folder. ``make restart-route``
reads the change as data in ``eco/loop_restart.toml`` (the nets of the start
that it reads, each gate's kind and pins, the flop, the moved load pins),
maps it onto the nearest free spares of the Release 1.3 spare list
(``scripts/eco_spares.py``), wires them with every cell of the start held and
routes the touched nets incrementally (``flow/restart/eco.tcl``), in
``build/restart``. The restart's RTL, model, cases and document text are the
patch ``eco/loop_restart.patch``, applied after the Release 1.1 patch. The
plan (Gibli-CPR floorplan, Loop restart) sets out the logic, the timing from
the start's slack, the spares and their reach, and findings R38 to R45 of the
design review cover the function. ``signoff/gibli_cpr_restart.toml`` holds
the ports, pins, pin order, outline, base layers and clock tree of the routed
Release 1.3 block in its ``[frozen]`` table, with the spare flop excepted as a
new sink of its clock leaf, and goals of no cell added, removed, resized or
moved and at most 54 nets rerouted. Its mutant check draws from the two
modules that the restart changes, ``cpr_config`` and ``gibli_cpr``, and keeps
the unchanged ones as written. The picture shows the 13 spares that the
restart took (red), between the configuration registers and the loop's clear
logic.

.. image:: images/gibli_cpr_restart_cells.png
   :width: 600
   :alt: the 13 spares that the restart wired in, red over the control band's placement

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new base of the 15.0 GBd block, laid out anew for power at
937.5 MHz with the Release 1.4 function, the restart synthesized from RTL
rather than wired from spares. It drops in for Release 1.4: its LEF has the
same size, 205.2 by 410.4 µm, and the same 1,670 pins, whose shapes, layers,
directions and order equal those of the Release 1.4 block pin for pin, and
the tile's LEF equals the Release 1.3 tile's in the same way (301 pins,
197.424 by 19.44 µm). Firmware sees the registers of Release 1.4, the restart
at 0x03 among them, and the loop and error-return counts stay 11 and 6
cycles. ``scan_en`` must stay low in functional operation, as for every
release, because in Release 1.5 it also opens the clock gates of the tile's
hold line (Gibli-CPR interface).

The power falls through the tile's clock gates (Gibli-CPR specification, Tile
pipeline) and a layout priced on each level's test run (Gibli-CPR floorplan,
Power recovery). The hand-off of ``make handoff`` at commit c3093e7 writes
the Release 1.5 views with their manifest to ``build/low_power/handoff``,
beside the earlier ones, with ``spares.csv``, the spare list for the next ECO.

The figures that an integrator reads, against Release 1.4, from the record
runs of both releases (r21 and r24 for Release 1.4, r28 for Release 1.5) and
the project's checks of r25 and r28:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Block power at TT, sign-off's workload, each tile at its own
       ``tile_random`` figure
     - 198.16 mW
     - 164.79 mW
   * - Block power at full load with every tile in place (idle check)
     - 182.43 mW
     - 165.32 mW
   * - Idle power, subcarrier disabled and clock running
     - 2.80 mW (1.5%)
     - 2.85 mW (1.7%)
   * - Leakage of the block with its tiles at TT and SS
     - 120.2 µW, 1,255.3 µW
     - 97.4 µW, 1,047.1 µW
   * - Setup at SS and hold at FF of the block, sign-off
     - +66.7 ps, +4.3 ps
     - +42.2 ps, +12.7 ps
   * - Flat setup at SS and hold at FF, every tile inside
     - +28.7 ps, +1.8 ps
     - +33.6 ps, +10.8 ps
   * - Clock insertion delay and skew, flat at SS
     - 489.1 ps, 33.4 ps
     - 485.9 ps, 58.4 ps
   * - Static IR drop on VDD, block
     - 0.64%
     - 0.62%

The full-load figure misses the project's target of 164.2 mW by 1.1 mW
(Gibli-CPR run record r28 gives the three attempts and the cause), so the
chip draws about 4.6 mW more in its four blocks than that target assumed.
The port timing of the standalone constraints and the Liberty views follow
the same rules as in the earlier releases, and the views' latencies are
those of the new layouts, which an integrator takes from the hand-off.

Release 1.6
~~~~~~~~~~~

Release 1.6 is Release 1.5's design with a phase detector that takes the
corner of its quadrant for the corner points (Gibli-CPR specification, Phase
detector), so that the loop locks only at a quarter turn, from any carrier
phase, within at most 1,000 cycles up to ±575 kHz, and again after a restart
within the same time (Loop performance). Both levels are laid out anew by the
flow of Release 1.5, in the same outlines and with the same ports, pins and
pin order, so that Release 1.6 drops in for Releases 1.3 to 1.5. Sign-off's
``[frozen]`` tables hold both levels to the routed Release 1.3 levels,
rebuilt from commit c3093e7 with the SHA-256 of r25. Firmware sees the
registers of Release 1.4, and the loop and error-return counts stay 11 and 6
cycles.

Two conditions of the lock are new. The equalizer must deliver the
constellation at its nominal level, within -0.5 dB and +1.5 dB, and firmware
must release the frequency hold for the loop to lock, since a held F away
from the carrier's offset can settle the loop 15° to 19° off a quarter turn
(Gibli-CPR interface, Frequency hold). The loop still locks at any quarter
turn, so the demapper resolves the quadrant as before. The restart's stale
updates can move F by up to 491,520 units at ``ki`` 16, about 1.72 MHz
(Gibli-CPR interface, Loop restart).

The hand-off of ``make handoff`` writes the Release 1.6 views with their
manifest and ``spares.csv`` to ``build/low_power/handoff``. The new tile and
block are pictured below.

.. image:: images/gibli_cpr_low_power_route.png
   :width: 300
   :alt: routed block of Release 1.6, 16 tiles in a column with the control band at mid-height

.. image:: images/cpr_tile_low_power_route.png
   :width: 800
   :alt: routed tile of Release 1.6

The figures against Release 1.5, from the record runs of both (r28 and r31)
and their project checks, are in Gibli-CPR run record r31. The block's power
at sign-off is 164.38 mW against 164.79 mW, the full load 164.68 mW against
165.32 mW, and the idle power 2.13 mW (1.3%).

The releases before 1.6 are withdrawn for the loop's false lock, Release 1.4
and the 16.0 GBd grade among them. Their sources, patches and flows build
at commit c3093e7. No 16.0 GBd grade of Release 1.6 has been built.

Open items
~~~~~~~~~~

The items below stay open or are known weaknesses of the released layouts.
Items that name an earlier release hold for its layouts, built at commit
c3093e7.

* Release 1.6 misses the project's full-load target: the idle check gives
  164.68 mW against 164.2 mW (r31; 165.32 mW for Release 1.5 in r28), listed
  in ``signoff/pending``. At full load every slot is valid, so the tile's
  enter-only loads save nothing, and the top's own power is mostly the wire
  between the band and the tiles.
* No 16.0 GBd grade carries the new phase detector. The grade of Release 1.2
  is withdrawn with the earlier releases, so a chip at 16.0 GBd has no
  release to take until the grade is laid out again.
* The loop locks only at a quarter turn while the received level stays
  within -0.5 dB and +1.5 dB of the nominal one and the frequency hold is
  released (finding D2 and D3). The design does not detect either case.
* Two of Release 1.6's block mutant survivors lie outside the clock gates
  and are cleared by argument, not by a test: a distance candidate's slicer
  constant, which keeps the squared error, and a stuck load of the search's
  block delay (Gibli-CPR run record r31).
* Release 1.6's tile holds 63.7% of its outline at the floorplan, where the
  requirements start a tile at 60%. The outline stays that of Release 1.0.
* Release 1.5's clock gates, which Release 1.6 keeps, are not proved against
  the Release 1.4 RTL: the ring and the moved gates leave 982 registers
  without a partner, and the run ended undecided after 723 s. The cases
  stood in, and Release 1.6 changes the outputs, so no proof against an
  earlier release applies.
* Mutants of the clock gates of Release 1.5 that change no output survive,
  in Release 1.6 too: a (c, s) gate kept open or closed after the reset, and
  a change gate or the offsets gate that opens on every load (Gibli-CPR verification, Clock gates of Release 1.5).
  An offsets comparator without ``off_cos`` passes every case, and no locked
  case changes ``off_cos`` alone.
* In Releases 1.5 and 1.6 the ring's read multiplexer moves with its
  pointer while the tile runs without valids, which costs power at partial
  load.
* Hold slack of the restart's block is +4.3 ps at FF (r24, r25), the
  thinnest of the 15.0 GBd releases, and +1.8 ps in the flat timing with
  every tile inside (r25, flat check), on the port path from ``eq_valid`` to
  ``u_control.valid_q1`` in both. That flop shares its clock leaf with the
  restart's flop, whose load made the leaf 1.3 ps slower and its slew 2 ps
  longer, so the capture flop's hold time rose by 1.3 ps. The plan counted
  the new paths' gates against hold but not a new sink's load on a shared
  leaf.
* With the restart's 13 spares used, the top's spare check finds cells that
  no free spare of their kind reaches any more: 61 cells for INVx1 (the worst 11.6 µm beyond), 26 for NAND2x1, 14 for
  NOR2x1, 13 for OAI21x1, 10 for SDFHx1 and 1 for AO22x1 (r25, spare
  check). The check reports them and does not fail, since the used spares
  are within their reach. The next change must look for a spare of another
  kind or accept a longer wire for those cells.
* A restart does not start the loop from rest, because the errors of the
  symbols in flight still reach it (finding R38). The interface gives the
  sequence with the frequency hold that does.
* Firmware cannot read back whether a part has the restart, and releases
  before 1.4 and the 16.0 GBd grade ignore the write (finding R40).
* A reset of one stack instance between a broadcast restart and its sync
  delays the restart of the instances north of it (finding R45), as the
  interface states. The stack case ``restart_split`` covers it on the
  Release 1.4 function.
* The restart's mutant check draws from ``cpr_config`` and ``gibli_cpr``
  alone. The other modules are those of Release 1.3, whose own sign-off
  draws over them. Two survivors of the restart's draw change no output by
  argument and by a printed trace, not by a proof: a tile's ``scan_in``,
  which the tile's RTL leaves open, and the ``!enable`` term of the enable
  commit, which the drain masks (Gibli-CPR verification, Surviving
  mutants).
* The proof of the restart's routed netlist against the patched RTL starts
  from a reset, as for Release 1.1.
* The top holds 2.40% of its logic cells as spares, over the guide of 1 to 2%,
  because its logic spreads over 17 bands of rows and its full adders need
  modules of their own to keep every cell within its reach.
* The reach allows a fix's wires 15% of the period at SS, a choice of the
  plan; a fix at the full reach from a full adder then costs about 270 ps,
  which three in four of the tile's setup ends can take.
* The free spare flops are tied off the clock and stand off the scan
  chains, so timing reports them as unclocked. A fix that uses one must take
  a clock leaf that runs whenever its logic must act (finding R34). The
  restart's flop takes a free-running leaf, and a case that arms the restart
  while the loop's clocks are stopped runs on the routed netlist. One top
  module lies 78.7 µm from the nearest logic flop whose leaf and scan enable
  it would take.
* The standalone constraints of the spare base name another reference
  register than Release 1.1's, and Release 1.4's differ again at every
  corner, with the same port delays. Release 1.4 above gives the one
  change that an integrator makes, to take the new release's constraint
  files as a set.
* The spare base of the 16.0 GBd grade (``make GRADE=16gbd BASE=spare``) was
  built for the tile alone, once (r22): 18 modules, two of them beside adders
  since the reach is shorter at 1.0 GHz, passing the spare check with the
  flow's own setup and hold unchanged (+32.5 and +9.5 ps). Its block was
  not built, and neither level was signed off.
* No proof of the 16.0 GBd grade's routed netlists against the RTL was
  run.
* The grade's benches do not run in CI, because they are the 15.0 GBd tile's
  and the ECO'd block's benches on the same design files, which CI runs; only
  the clock period differs, which the sign-off runs cover.
* The grade's block record run (r18) failed its levels check for a missing
  pointer to the grade tile's report, and so also left the tiles' power out
  of its power and IR figures. Both were run again alone after the fix, and
  the block passed whole in r19.
* The release run took 151 minutes in r25 with eight configurations, on a
  machine whose blocks took 20 to 25 minutes at 12 threads, and 112 minutes
  in r23 with seven. r22's machine took 41 minutes for a block at 12
  threads, so there the five blocks one at a time would take about 3 hours
  30 minutes, an estimate within the four hours. The blocks stay one at a
  time, since two side by side would need some 50 GiB if their peaks of 24
  to 25 GiB met.
* The grade's tile pins carry FIXED where the 15.0 GBd tile's carry PLACED;
  their shapes and places are the same.
* Hold slack of the grade's block is +4.3 ps at FF, alone and flat.
* Hold slack is thin: +6.5 ps in the tile and +5.5 ps in the block at FF,
  and +4.4 ps at FF in the flat timing of the Release 1.1 block with every
  tile inside. Port timing gives the hold slack of each port group.
* Firmware written for Release 1.0 that sets ``CTRL`` bit 1, which 1.0
  ignored, holds the loop in Release 1.1 (finding R24). The documents
  require the bit to be written as zero. The design does not guard it.
* The hold register could sit on the loop's gated clock with no change at
  any port, so no test tells the two apart, and a hold committed during a
  drain is seen by the case generator alone, since F shows at no port then.
* The ECO's goal on rerouted nets was first derived as 300 from the changed
  nets alone. The figure also counts the nets that the ECO adds and removes
  (815 in the first run), so the goal was derived again as 1,064 (run r14).
* The proof of the ECO'd block's routed netlist against the patched RTL
  starts from a reset, because the 1.0 layout's repair rebuilt the input
  logic of ``u_config.spacing`` into a form equal only in reachable states.
  The 1.0 block's routed netlist was not proved this way.
* The drc deck of the sign-off command checks a sample of the block's
  windows, and its lvs traces metal to the cells' and tiles' pins only.
* The assertion that the tiles' clocks keep running while an enable waits
  for the end of a drain runs in ``make control-checks`` on the RTL only,
  because sign-off refuses a testbench that binds into the design. Its
  mutant and netlist runs therefore do not see it.
* The stack testbench is outside sign-off, so no mutant, coverage or
  netlist run covers it.
* A frame sync sampled at the edge that ends reset, or at the next one,
  shows only at the north ports, because its commit writes the reset values
  again.
* The standalone constraints name an inner register as the reference of
  their port delays, one file for each corner, because the register nearest
  the mean clock arrival differs between corners. It differs between the
  releases too.
* The tile's control mutant draw caught 18 of 20 in r10, 20 of 20 in r12
  and 17 of 20 in r13 on the same RTL. The survivors are clock gate enables
  held open, which change no output. Why the tool's draws and proofs differ
  between runs was not examined.
* The bench package's row types repeat the benches' port declarations
  field by field, which the duplicates report lists. The restart's stage
  and make include repeat the scan chain splice and the proof steps of the
  Release 1.1 ECO, whose scripts stay as they were released, since they are
  inputs of its signed-off layout.

Six test angles, the largest setting, leave the tile at 14,735 cells, well
below the plan's estimate of 24,000, so the whole block holds about 249,000
synthesized cells and not the 400,000 of the estimate. The record of the
first synthesis (r01) gives the reason.

The phase loop's delay of 11 cycles limits the laser linewidth that it
tracks to about 10 kHz combined (Gibli-CPR specification, Loop performance).

