Gibli-CPR integration notes
===========================

Four instances of ``gibli_cpr`` are stacked in a column, one for each
subcarrier, and joined by abutment. This note gives what the chip's top level
must know to place, connect, time, power and test them. The ports and their
behaviour are given in Gibli-CPR interface. Figures named with a run come
from that run, recorded in ``runs/``.

Release 1.1
-----------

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

Release 1.2
-----------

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

Release 1.3
-----------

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

Release 1.4
-----------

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
