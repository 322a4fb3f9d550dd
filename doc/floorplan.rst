Floorplan
=========

The block ``gibli_cpr`` holds its sixteen tiles in one column, each spanning
the full width between two narrow port strips. The top control sits in a
horizontal band at mid-height. Tiles 0 to 7 lie below the band in orientation
R0, with tile 0 at the bottom, and tiles 8 to 15 lie above it mirrored about
the x axis (MX), with tile 15 at the top. Every tile therefore turns its
control edge, the north edge in its own frame, towards the band. Channels of
top-level rows separate the tiles from each other and from the band, and port
strips of rows line the four edges of the block. With the current tile of
197.424 µm by 19.44 µm the block is 205.2 µm wide and 410.4 µm tall, twice its
width.

The floorplan script (``flow/gibli_cpr/floorplan.tcl``) sets the outline,
rows and tracks and places the tiles and pins. It computes every coordinate
from the sizes below and from the tile's abstract, so the outline follows the
tile. The power grid script (``flow/gibli_cpr/pdn.tcl``) then builds the supply
grid. Both run in a session that has read the technology and cell LEFs, the
tile's abstract and Liberty, the block netlist and its SDC, with the netlist
linked. The kit's tracks come from the flow's kit procedures.

Grids
-----

Every edge of the outline, the tiles, the band and the channels lies on a grid
of 0.432 µm in x and 2.16 µm in y. The x grid is 8 sites of 0.054 µm and
9 pitches of M5. The y grid is 8 rows of 0.27 µm and 45 pitches of M4. Rows,
sites and the M4 and M5 tracks of a tile in R0 thus line up with those of the
top across the tile's boundary.

Mirroring moves a tile's M4 tracks by half a pitch (0.024 µm), because the
kit's tracks start a quarter pitch (0.012 µm) above the tile's lower edge. The
top's M4 tracks are therefore laid in two halves that meet at mid-height
of the block, where the last lower track and the first upper one stand
0.072 µm apart. Without the split, the router finds no access point on the
768 M4 pins of the mirrored tiles. The tracks of every layer that holds tile
pins take their offset from those pins, in each half for a horizontal layer,
and the floorplan script stops if the pins of one layer lie on more than one
track grid. The other layers keep the kit's tracks.

Sizes
-----

The tile's outline is sized from its synthesized cell area at 60 %
utilization. At six test angles the tile synthesized to 2,062.4 µm², which
needs 3,437 µm² of rows. The tile is 197.424 µm by 19.44 µm (457 by 0.432 µm
and 9 by 2.16 µm). Its rows stop one site short of its west and east edges
and one row short of its upper and lower edges, so that no rail reaches the
outline and the tile's supply pins are its M5 straps alone. They hold
3,729 µm². That is 55.3 % at synthesis and leaves room for
the buffers of repair and the clock tree. The 64 west pins of a slot take one
M4 track in six along the tile's 19.44 µm.

.. list-table::
   :header-rows: 1

   * - Part
     - Size (µm)
     - Use
   * - Channel
     - 4.32 (16 rows)
     - Repeaters, and the wires from the band to each tile's control pins
   * - Band
     - 21.6 (80 rows)
     - Top control
   * - North and south strips
     - 4.32 (16 rows)
     - Port buffers and the configuration registers
   * - West and east strips
     - 3.888 (72 sites)
     - Port buffers of the slot ports

A channel must not exceed 12 µm. The outline follows from these sizes and
the tile's width W and height H:

* width = 2 × 3.888 + W
* height = 2 × 4.32 + 16 × H + 16 × 4.32 + 21.6

The sixteen channels are the fourteen between tiles and the two beside the
band. The band with its two channels is 30.24 µm tall and centred on the
block's mid-height. The band's height makes the block exactly twice as tall
as wide. The top synthesized to 1,982.9 µm², which fills 45 % of the band's
4,430 µm² of rows and 33 % of the 6,095 µm² that the band and the two
channels beside it hold together. The plan's first tile of 229.824 µm by
23.76 µm gave an outline of 237.6 µm by 475.2 µm.

The core stands one site (0.054 µm) inside the west and east edges and one row
(0.27 µm) inside the north and south edges, so that no rail reaches the die's
edge. Rows are cut one site short of each tile in x and one row short of it in
y, so that the rails keep clear of the tile's obstructions. A channel thus keeps
14 rows. The tap insertion of the floorplan stage must use the same margins
(0.054 µm and 0.27 µm), or it cuts the channels further.

Coordinates
-----------

The floorplan script prints the table below at the end of its run. These
figures come from a run of the block's floorplan stage on the abstract of the
routed tile and the block netlist, both at six test angles, with the band of
21.6 µm.

.. list-table::
   :header-rows: 1

   * - Object
     - x0 (µm)
     - y0 (µm)
     - x1 (µm)
     - y1 (µm)
     - Orientation
   * - Die
     - 0
     - 0
     - 205.200
     - 410.400
     -
   * - Core
     - 0.054
     - 0.270
     - 205.146
     - 410.130
     -
   * - Band
     - 0
     - 194.400
     - 205.200
     - 216.000
     -
   * - Tile 0
     - 3.888
     - 4.320
     - 201.312
     - 23.760
     - R0
   * - Tile 1
     - 3.888
     - 28.080
     - 201.312
     - 47.520
     - R0
   * - Tile 2
     - 3.888
     - 51.840
     - 201.312
     - 71.280
     - R0
   * - Tile 3
     - 3.888
     - 75.600
     - 201.312
     - 95.040
     - R0
   * - Tile 4
     - 3.888
     - 99.360
     - 201.312
     - 118.800
     - R0
   * - Tile 5
     - 3.888
     - 123.120
     - 201.312
     - 142.560
     - R0
   * - Tile 6
     - 3.888
     - 146.880
     - 201.312
     - 166.320
     - R0
   * - Tile 7
     - 3.888
     - 170.640
     - 201.312
     - 190.080
     - R0
   * - Tile 8
     - 3.888
     - 220.320
     - 201.312
     - 239.760
     - MX
   * - Tile 9
     - 3.888
     - 244.080
     - 201.312
     - 263.520
     - MX
   * - Tile 10
     - 3.888
     - 267.840
     - 201.312
     - 287.280
     - MX
   * - Tile 11
     - 3.888
     - 291.600
     - 201.312
     - 311.040
     - MX
   * - Tile 12
     - 3.888
     - 315.360
     - 201.312
     - 334.800
     - MX
   * - Tile 13
     - 3.888
     - 339.120
     - 201.312
     - 358.560
     - MX
   * - Tile 14
     - 3.888
     - 362.880
     - 201.312
     - 382.320
     - MX
   * - Tile 15
     - 3.888
     - 386.640
     - 201.312
     - 406.080
     - MX

Tile pins
---------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``sym_*``, ``err_*``
     - West, at x = 0
     - M4
   * - ``dm_*``
     - East
     - M4
   * - All others (control edge), ``core_clk`` in the middle of the edge
     - North
     - M5
   * - ``VDD``, ``VSS``
     - Straps across the tile
     - M5

The tile routes its signals on M2 to M5, because router wires on M1 break the
kit's V0 width rule beside cell pins. Its cells keep their pins on M1, reached
by V1.

Block pins
----------

A slot pin sits at the height of the tile pin on its net, so each crosses the
west or east strip on one M4 track. Every pin is four tracks long and of the
layer's least width.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``eq_*[8s+7:8s]``, ``err_*[8s+7:8s]``
     - West
     - M4
     - Facing the ``sym_*`` and ``err_*`` pins of tile s
   * - ``dm_*[8s+7:8s]``
     - East
     - M4
     - Facing the ``dm_*`` pins of tile s
   * - ``core_clk``, ``rst_n``, ``eq_valid``, ``err_valid``, ``cfg_id``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4
     - Spread evenly beside the band, ``core_clk`` in the middle
   * - ``dm_valid``
     - East
     - M4
     - Beside the middle of the band
   * - ``cfg_in_valid``, ``cfg_in_data``, ``sync_in``
     - South
     - M5
     - 1.08 µm apart around the centre line
   * - ``cfg_out_valid``, ``cfg_out_data``, ``sync_out``
     - North
     - M5
     - At the x of the matching south pin

The north and south pins of stacked instances meet by abutment. Pins on the
west and east edges may also use M6, and those on the north and south edges
M7. The top routes its signals on M2 to M7 and its clock on M4 to M7. M1 is
left to the cells' own pins, as in the tile, because router wires there break
the kit's V0 width rule.

Placement blockages
-------------------

Soft placement blockages cover the fourteen channels between tiles and the
west and east strips beside the tiles. They keep the global placer's logic in
the band, the two channels beside it and the north and south strips, while
repair and legalization can still put repeaters and port buffers under them.
No routing blockage is set.

Power grid
----------

The block's supply pins are the M9 straps, which run the full height of the
block and meet those of the stacked instances. M8 and M9 carry the block's
grid. M5 and M6 reach the top's rows, and M6 with M7 reach the tiles.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (µm)
     - Pitch (µm)
     - First VDD centre (µm)
     - Extent
   * - M1, M2
     - 0.018
     - Rows
     - Rails
     - Top rows
   * - M5
     - 0.12
     - 2.16
     - 0.54 left of the centre line
     - Top rows, none over the tiles
   * - M6
     - 0.288
     - 4.32
     - 1.206 (y)
     - Core, over the tiles too
   * - M7
     - 0.544
     - 10.8
     - 2.482 (x)
     - Core
   * - M8
     - 1.6
     - 21.6
     - 4.87 (y)
     - Core
   * - M9
     - 1.6
     - 21.6
     - 4.654 (x)
     - Die, pins

Each layer pairs a VSS strap with every VDD strap at half the pitch. The M5
pairs stand 0.54 µm either side of the centre line, so each 3.888 µm side strip
holds one strap of each net and the north and south pins fall halfway between
two straps. The M6 pitch is twice the 2.16 µm grid, so every channel and strip
on that grid holds one M6 strap of each net.

The tiles' M5 supply pins connect to the M6 straps above them through a macro
grid, which also joins M6 to M7 there. Vias join M1 to M2, M2 to M5, M5 to
M6, M6 to M7, M7 to M8 and M8 to M9. The via arrays between M6 and M7 use a
cut pitch of 0.078 µm, because the default 0.066 µm breaks the kit's V6
spacing of 45 nm. Those between M8 and M9 use 0.114 µm.

The kit's technology LEF gives M8 and M9 no resistance, and the router's grid
check (``check_power_grid``) stops on a layer without one. The power grid
stage therefore sets them to 8.4e-3 and 8.9e-3 kΩ/µm. These are the values of
the kit's OpenRCX extraction rules (the Metal 8 and Metal 9 ``RESOVER``
tables, 0.00844656 and 0.00889465 kΩ/µm), which the rules give for a single
width of 0.04 µm at every spacing. At that width they come to 0.34 and
0.36 Ω per square, beside 0.38 and 0.40 Ω per square for M6 and M7 in the
same rules.

No IR-drop figure of this project depends on them. The grid check in the flow
only confirms that every strap and pin is connected. The drop figures in the
tables of this document, the integration notes and the runs are the sign-off
command's, which reads the resistances of the kit and ignores what a session
set with ``set_layer_rc``. The tile uses neither layer.

Clock tree
----------

``core_clk`` enters on the west edge in the middle of the band. A buffer
beside the pin drives the trunk, one wire to the middle of the band, where
the clock splits into the tile tree and the register tree.

The tile tree is a binary tree of BUFx12 (LVT) cells. One in the middle of
the band drives one at the middle of each half of the column, and these drive
one at the middle of each quarter and then one for each pair of tiles. Each
stands in the channel nearest the middle of the clock pins that it serves, so
every tile pin sits behind five buffers and the same lengths of wire to
within a channel pitch.

The tree builder makes the register tree for the top's own 3,102 registers
and the datapath's clock gate, with the gated branch balanced against the
free one, and its root is moved to the middle of the band. The top's
registers must take the clock together with the tiles' registers, that is,
at the arrival on the tile pin plus the tile's own insertion delay. The clock
tree stage takes that delay from the tile's timing view, midway between its
shortest and longest clock tree path at the slew on the pin (266 ps at SS),
and puts BUFx2 cells between the trunk and the register tree's root until the
median register latency reaches the mean tile pin arrival plus that delay.
They are LVT cells, like the tile's own tree, so that the two delays follow
each other from corner to corner. The planned cells are kept out of later
repair.

The limits hold for the clock seen flat, with each tile's routed netlist and
parasitics under its instance: a skew under 100 ps over the late latencies of
all registers of the block and the tiles, and a latency under 600 ps at SS.
The flat figures of the routed block are:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Top's registers, late latency
     - 479.8 to 504.7
     - 277.6 to 297.2
   * - Tiles' registers, late latency
     - 477.7 to 503.8
     - 281.9 to 304.7
   * - Skew over all registers
     - 27.0
     - 27.1
   * - Earliest early to latest late latency, with the derates
     - 86.7
     - 61.1

Floorplan check
---------------

The floorplan check reads the placed tile and block DEFs, the block's LEF
abstract, the kit's LEFs, the routing limits of the sign-off configuration
and the band height of the floorplan script. It fails on any of the
following.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Tile utilization
     - Cells, with taps and without fillers or decaps, between 50 % and 70 %
       of the tile's rows. The block's figures are reported only.
   * - Tiles
     - Inside the die, not overlapping, tiles 0 to 7 in R0 and 8 to 15 in MX
   * - Channels
     - Above 0 and at most 12 µm, the band's two taken as half of what the
       band leaves between tiles 7 and 8
   * - Pin sides
     - As in the pin tables above, with each slot pin within its tile's y
       span and at the height of its tile pin, and each north pin at the x of
       its south pin
   * - Routing layers
     - Signal wiring and pins up to M5 in the tile and M7 in the block, supply
       wiring up to the supply pin layer, supply pins on M5 in the tile and
       on M9 in the block
   * - Scan chains
     - At most 1,000 flops each, counted along the netlist from each
       ``scan_in`` port through buffers, scan flops and tiles, ending at the
       ``scan_out`` port of the same number
   * - Block abutment
     - With the block's LEF stacked on itself at its height, every south
       configuration and sync pin meets its north pin on the same layer with
       the same x span, and every VDD and VSS strap on M9 meets one of its
       own net and none of the other

Usage::

    python3 scripts/check_floorplan.py --tile TILE.def --block BLOCK.def --block-lef BLOCK.lef

It prints one line for each item and ends with a count of passed and failed
items, and exits with 1 on any failure or when an input cannot be read.

Layouts
-------

The routed tile (run r05) and block (run r09), drawn by OpenROAD from their
routed DEF files and scaled down.

.. image:: images/cpr_tile_route.png
   :alt: routed tile, 197.424 by 19.44 µm

.. image:: images/gibli_cpr_route.png
   :alt: routed block, 205.2 by 410.4 µm

16.0 GBd grade: timing budget
-----------------------------

The 16.0 GBd grade runs ``core_clk`` at 1.0 GHz, 6.7% faster than the 15.0 GBd
grade's 937.5 MHz, with the Release 1.1 design in the same outlines and with the
same pins. This section is its plan, written before its first layout. Its
figures are those of run r16, which times nothing anew: it reads the setup ends
of r15's sign-off runs of the routed 15.0 GBd tile and ECO'd block and re-bases
them to 1.0 ns with ``scripts/grade_budget.py``. A setup slack moves by exactly the
change of the period there, because the port budgets are fixed times, the
uncertainty (30 ps) and the derates (5%) do not scale with the period, and no path
has a multicycle. Hold does not move with the period.

Port budgets
~~~~~~~~~~~~

The block's budgets stay in ps (eq_* in 430, err_* out 480, dm_* out 430, the
rest 530), because the equalizer's and demapper's logic does not shrink with the
clock. The tile's are derived from them as for the 15.0 GBd grade: a slot port
reaches its tile pin through the block's port buffer and one wire across the
band, some 50 ps at SS, so the tile gets the block's budget plus 50 ps (sym_* in
480, err_* out 530, dm_* out 480), and its control pins keep 530, fed from the
top's own registers. Both levels count a budget from the mean clock arrival at
their own registers, not from the clock pin, so the tile's insertion delay lies
in neither share. The block's delay buffers put the top's registers at the
tiles' leaf arrival (Clock tree), so a path between the levels sees the two
shares plus the skew between the leaves, which the 30 ps uncertainty covers.
At 1.0 ns every port group keeps at least 27 ps, the block's configuration
inputs being the tightest:

.. list-table::
   :header-rows: 1

   * - Level and group
     - Ends
     - Worst at 1.0667 ns (ps)
     - Worst at 1.0 ns (ps)
     - Ends that miss at 1.0 ns
   * - Tile, register to register (u_derotator_x worst)
     - 3,837
     - +37.8
     - -28.9
     - 138
   * - Tile, input to register
     - 129
     - +296.7
     - +230.0
     - 0
   * - Tile, register to output
     - 163
     - +300.4
     - +233.7
     - 0
   * - Block, register to register (u_loop worst)
     - 7,652
     - +66.8
     - +0.1
     - 0
   * - Block, input to register (u_config worst)
     - 595
     - +94.0
     - +27.3
     - 0
   * - Block, register to output
     - 1,088
     - +155.8
     - +89.1
     - 0
   * - Flat, worst (a tile's own path)
     - 
     - +29.3
     - -37.4
     - 

Where each critical group stands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Tile, about -29 ps: 138 ends miss, all register to register in the rotators
  and their neighbours: u_derotator_x -28.9 (13 ends), u_candidates_x -25.8 (17),
  u_error_rotator_y -25.4 (16), u_candidates_y -19.7 (50), u_phase_detector_y and
  u_error_rotator_x -18.3, the tile's own top -16.5, u_derotator_y -15.4 and the
  final rotators to -14.1. The worst path runs from the symbol register through
  the derotator's multipliers to ``u_derotator_x.q_sin[16]``.
- Flat, about -37 ps: the worst flat path is the tile's worst path, 8.5 ps worse
  than in the tile alone, because the tile's clock pin sees the block's tree and
  not the tile's driving cell. Every tile therefore needs at least 10 ps of its
  own setup slack at SS for flat timing to pass. The paths between the levels
  are held to the same bar in flat timing, in both directions.
- Block, near zero: its worst end keeps +0.1 ps, the frequency register of the
  Release 1.1 loop fed from ``u_config.ki_sel``, then the loop's phase
  accumulators from ``u_loop.frequency[0]`` (+2.1 ps). The configuration inputs
  keep +27 ps and the outputs +89 ps.

What closes each group
~~~~~~~~~~~~~~~~~~~~~~

- Synthesis at 1.0 ns. Both levels are synthesized again against the grade's
  constraints, so that the mapping sees the new period. Synthesis keeps RVT and
  LVT cells, as for the 15.0 GBd grade.
- SLVT by slack. The grade's layouts offer each cell's SLVT twin, which has the
  same footprint, to the timing repair of placement, clock tree and global route,
  which swaps a cell only on an end that misses its setup target (10 ps). The
  budget is 25% of the cells at each level and over the whole block. The stages
  stop a layout past it. In the kit's SS Liberty an SLVT cell is 16% to 22%
  faster than its LVT twin, so a full swap of the worst tile path gains some
  190 ps and the 39 ps that its end needs is about a fifth of that. The repair
  acts on every end under its target, that is, on every end that kept less than
  77 ps at 15.0 GBd. The tile is therefore expected to end between 6% and 19%
  SLVT, and the block's own cells need few swaps.
- Sizing. The same repair sizes cells up where a swap is not enough.
- Placement of the critical logic. The tile's outline, core, density (0.70) and
  pins are those of the 15.0 GBd tile. Timing-driven placement and the repair's
  moves place the rotators' cones; no region or fence is planned, because the
  15.0 GBd tile met its clock with the same placement settings.
- Clock tree. The trees are built as in the 15.0 GBd grade: LVT buffers, a skew
  bound of 30 ps, the tile's root gate under its clock pin, and the block's trunk,
  planned tile tree and delay buffers. The flat insertion delay was 489 ps at SS
  and the skew 34 ps, against caps of 600 and 100 ps, so the trees need no change;
  latency does not buy setup inside a level, since launch and capture share the
  tree down to the last buffers.

What SLVT does
~~~~~~~~~~~~~~

- Leakage. In the kit's TT Liberty an SLVT cell leaks ten times its LVT twin
  and a hundred times its RVT twin (INVx1 2.55 nW, 0.25 nW and 0.026 nW, the
  mean over its two input states). The
  15.0 GBd tile leaks 6.8 uW at TT (r15), most of it in its 38% LVT cells. At 15%
  SLVT taken from LVT cells, the tile's leakage rises about fourfold, to some
  30 uW, still 0.3% of its 11.4 mW at full load.
- Idle power. The disabled block keeps its clock gates shut, so idle power is
  leakage and the ungated clock. Idle was 1.5% of full load at 15.0 GBd; four
  times the leakage adds about 0.3 points, against the cap of 15%.
- IR drop. Static drop follows the average current. The clock adds 6.7% to the
  dynamic power and SLVT a fraction of a percent, so the tile's 0.33% and the
  block's 0.64% rise to about 0.35% and 0.69%, against caps of 0.5% and 1.5%.
- Hold at FF. An SLVT cell is faster at every corner, so a swapped cell that
  also lies on a short path takes hold slack. The 15.0 GBd layouts kept +6.5 ps
  (tile) and +5.5 ps (block) at FF after 8 ps of uncertainty. Hold repair runs
  after the swaps, in the clock tree's repair stage and again at global route,
  with the 15.0 GBd margins (5 ps), so that a swap's loss is padded before
  routing. Flat hold was 1.1 ps worse than the block's own (+4.4 ps): the grade
  is accepted only if flat hold stays non-negative.

Spare cells
-----------

Release 1.3 is a new base of the 15.0 GBd block: the Release 1.1 function with
spare cells in the tile and in the top, in the same outlines and with the same
pins, so that a later change of the function can be made in the metal layers
alone. This section is its plan. The spares are inserted into the fill of the
signed-off layouts, the routed Release 1.0 tile and the routed Release 1.1
block, so that every signed-off cell keeps its place, its connections and its
wires, and timing moves only by the tie wires and by whatever the router moves
beside them. A new layout is the fallback for a level whose fill cannot take a
module within 5 µm of its anchor. Each module is a row of spare gates and a
flop beside one tie cell, and the modules stand on a grid over the level's
logic.

Reach
~~~~~

A fix reconnects a logic cell's output to a spare and the spare's output to
the old load, so it adds two wires about as long as the distance from the
logic cell to the module. The wires of a fix may take 15% of the period at SS,
160.0 ps. Each wire is timed by Elmore's formula with the kit's wire resistance
and capacitance of the level's fix layers (M2 and M3 in the tile, M4 and M5 in
the top) and a pin load of 0.6 fF. The first wire is driven by the logic cell's
own output and the second by the module's weakest spare, the SDFHx1 (6.85 kΩ
at SS, the slope of its delay table between 2.88 and 11.52 fF). The output's
resistance sets the reach, so the reach is given for every logic master of a
level. ``scripts/spare_plan.py`` derives it from the kit's SS Liberty of every
flavour that the level uses (``make BASE=spare spare-plan``):

.. list-table::
   :header-rows: 1

   * - Drivers
     - Output at SS
     - Reach, tile
     - Reach, top
     - Logic cells, tile and top
   * - FAx1, RVT
     - 30.25 kΩ
     - 21.3 µm
     - 20.3 µm
     - 1,029 and 840
   * - FAx1, LVT
     - 21.89 kΩ
     - 27 µm
     - 26 µm
     - 1,358 and 798
   * - AOI211x1, RVT
     - 9.50 kΩ
     - 47 µm
     - 47 µm
     - 9 and 7
   * - every other cell
     - 7.2 kΩ or less
     - 55 µm or more
     - 55 µm or more
     - 14,049 and 22,694

The full adder's outputs are the kit's weakest by far, and one logic cell in
seven is a full adder, so the adders set the grid. The two spare gates of a
two-gate fix (a NAND2x1 and an XOR2x2) add 108.0 ps at SS, so a fix at the
full reach costs about 270 ps. Three in four of the tile's setup ends and nine
in ten of the top's have that much (25th percentile 327.5 ps and 10th
percentile 309.8 ps in the sign-off runs of r19). The reach counts the wire
from the logic cell to the module and back the same length. Where the old load
lies farther from the module than the driver, the second wire is longer, and
the load's own reach then bounds it, because every load is a logic cell
within its reach of a module as well.

Grid
~~~~

Every logic cell must have a spare of each kind within its reach. A module's
cells stand about 5 µm from its anchor after legalisation (5.4 µm at most in
r20), so the grid places every logic cell within its reach less 5 µm of an
anchor, and the spare check then measures each logic cell against the placed
spares themselves.
``scripts/spare_grid.py`` lays the regular grid and then puts a module beside
each group of weak drivers that the grid leaves beyond their reach, the weakest
first, until none is left.

The tile's modules stand in one row along its length at mid-height, 16 of them
at a pitch of 12.34 µm. That covers every cell with 1.8 µm to spare against
the anchors, so the tile needs no further module, and its count is set by the
share of its cells below.

The top's logic is not confined to the control band. Of its 24,339 logic cells,
6,959 lie outside the band and its two channels, in the channels between the
tiles and in the port strips (the tiles' port registers, repeaters and the
configuration registers), so the top's grid covers every band of top rows that
the tiles leave free: the two port strips, the 14 channels between tiles and
the control band with its two channels. Each of the 17 bands takes two anchors,
20 µm from the rows' ends, and the control band, 30 µm tall with its channels,
takes two rows of them. That is 36 modules, which cover every cell but the
full adders. Twenty-nine more modules stand beside the adders, most of them in
the control band, to 65 in all.

Mix and count
~~~~~~~~~~~~~

The mix follows the cells that synthesis and the layout used. Inverters and
buffers lead in both levels, the tile has twice as many NOR2 and NAND2 as
AOI21 and OAI21, and XOR2x2 is the common XOR. The kit's 7.5-track library
has no two-input multiplexer, and synthesis builds one from an AO22 and an
inverter, so the spare multiplexer is an AO22x1 and the module's inverter. The
spare flop is an SDFHx1, the scan flop of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Modules
     - Spares
     - Share of logic cells
   * - Tile
     - 2 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, XOR2x2,
       AO22x1, SDFHx1 and a TIELOx1
     - 16
     - 208 and 16 ties
     - 1.26%
   * - Top
     - INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, AO22x1,
       SDFHx1 and a TIELOx1
     - 65
     - 585 and 65 ties
     - 2.40%

All spares are RVT. The top holds one of each kind a module, the least that the
reach allows, and still exceeds 2% of its cells, because its logic spreads over
17 bands and its full adders need modules of their own. The whole block holds
16 × 224 + 650 = 4,234 new cells.

Ties and names
~~~~~~~~~~~~~~

Each module's TIELOx1 drives every input of the module's spares, the flop's
clock, data, scan input and scan enable included. Every spare output is left
unconnected. Spares and ties are set dont_touch in the database. A module's
cells are named ``spare_NN_KIND_I`` and its tie ``spare_NN_tie``, driving
``spare_NN_tie_lo``. A fix disconnects a spare's inputs from that net, and the
tie stays for the rest.

Spare flops
~~~~~~~~~~~

The spare flops are tied off the clock rather than placed on the tree. Adding
sinks would change the signed-off clock tree's leaf loads and skew, which the
insertion keeps, and would clock 16 × 16 + 65 = 321 idle flops in the whole
block. Timing reports them as unclocked registers, which is their intent, and
they stand off the scan chains, since their outputs reach nothing and no fault
on them can be observed. The chains, their lengths and the shift constraints
stay those of Release 1.1. A fix that needs a flop must:

- connect its CLK to a leaf net of the tree that clocks the logic being
  fixed. Most of the tile's leaves lie behind a stage's clock gate, so the
  nearest leaf is not always right: the leaf must be under the gate whose
  enable covers the fixed logic. Then check hold at FF and the skew on that
  leaf;
- connect SE to the scan enable net of a neighbouring flop and splice SI and
  QN into that flop's chain behind it, as the Release 1.1 ECO did for its two
  new flops, or leave the flop off the chains and list it as unscanned;
- take the flop's data from QN, since SDFHx1 has no Q.

The spare check reports the largest distance from a spare flop to the nearest
logic flop, whose leaf, scan enable and chain the fix takes.

Cost
~~~~

The spares and ties are held at constant inputs, so they add leakage only: no
switching and no clock. Their leakage was estimated at a few percent of the
levels' own, and idle power gains the same leakage, a small part of the idle
figure. Static IR drop follows the average current, which moves by less than
0.1%. Measured on the layouts of r21 (``make BASE=spare LAYOUT_STAGE=final
leakage``), the tile leaks 0.35% more at TT and 0.39% more at SS, and the block
with its tiles 0.4% more at both, so the estimate was high. Idle power moved
by less than 0.01 mW, and the IR drop of either level did not move at the
second decimal (Gibli-CPR integration notes, Release 1.3).

Frozen items
~~~~~~~~~~~~

The spare configurations keep, against their starts, the ports, pins, pin
order and outline, the placement of every start cell, the clock tree and the
netlist. Their ``except`` list names ``spare_*``. Sign-off does not count the
fill, which is removed and placed again around the spares.

Layouts
~~~~~~~

The spares of the tile and of the top's control band, red over the placement,
drawn from the routed DEF files of run r21 by ``make BASE=spare
spare-pictures`` (``scripts/eco_picture.py``).

.. image:: images/cpr_tile_spare_cells.png
   :alt: the tile's 16 spare modules along its length

.. image:: images/gibli_cpr_spare_cells.png
   :alt: spare modules in the control band and its channels

Flow
~~~~

``make BASE=spare`` builds the base in ``build/spare`` with the settings of
``flow/spare/settings.mk``. The route stage of each level is the insertion
(``flow/spare/insert.tcl``), which reads the start's routed database, removes
the fill, holds every placed cell, places each module at its anchor and lets
detailed placement move its cells into the nearest free sites, routes the tie
nets incrementally, and writes the route stage. The level's final stage then
fills, extracts and writes the views as in the released flow. The starts are
read from the grade's own build, so ``make GRADE=16gbd BASE=spare`` inserts the
same modules into the 16.0 GBd layouts; that base is not signed off.

Loop restart (Release 1.4)
--------------------------

Release 1.4 adds the loop restart (Gibli-CPR interface, Loop restart) to the
routed Release 1.3 block in the metal layers alone. Every cell of the start
keeps its master, place and orientation, the fill stays, and the function is
built from the top's spare modules and one spare flop. The tile does not
change. This section is the plan of the change.

Logic
~~~~~

The restart needs one register, the armed bit ``u_config.shadow_restart``,
and the gates that write it and that join its commit to the loop's clear. The
start already holds most of the terms: the decode of a taken packet with
address bits 7 to 4 clear, the address and data registers and their
inverters, the reset, the commit strobe and, for the phase and for the
frequency registers, a net that is low when the reset or an enable commit
clears the loop. The change reads those nets and needs 12 gates:

.. list-table::
   :header-rows: 1

   * - Function
     - Gates
   * - Address 0x03 written by a packet taken outside reset
     - 3 NAND2x1, 2 NOR2x1
   * - The armed bit's next state: the write's data bit, else the armed bit
       kept until a commit or the reset
     - INVx1, NOR2x1, AO22x1 (the kit's multiplexer)
   * - A commit of the armed bit joined to the phase clear and to the
       frequency clear
     - 2 OAI21x1, 2 INVx1

The two clears take the restart after the start's own clear logic, so the
enable and its clock gate see none of it. Six load pins of the start move to
the new clears: the four that clear ``u_loop.phase`` and the two that clear
``u_loop.frequency``. The start's clear net keeps its load in the enable
register's logic. The change is written as data in ``eco/loop_restart.toml``:
the nets of the start that it reads, each gate's kind and pins, the flop, and
the moved load pins.

Timing
~~~~~~

No cell can be resized, so the new paths must close with the spares' own
drive. They were planned from an STA session on the routed Release 1.3 block
with the SS parasitics of r23:

.. list-table::
   :header-rows: 1

   * - Path of the start
     - Setup slack at SS
     - What the restart adds
   * - Reset or enable commit to ``u_loop.phase``
     - +356.3 ps
     - an OAI21x1 and an INVx1
   * - Reset or enable commit to ``u_loop.frequency``
     - +289.9 ps
     - an OAI21x1 and an INVx1
   * - Commit strobe to the loop
     - +201.0 ps
     - the same two gates
   * - Packet decode to the shadow registers
     - +135.2 ps
     - two NAND2x1, a NOR2x1 and the AO22x1 to the armed bit

A spare gate with 20 to 40 µm of wire on each side costs some 60 to 90 ps at
SS, so every path keeps a margin of more than 100 ps at the plan, and no path
needs a buffer. Hold adds only gates to every new path, and the armed bit's
scan input comes straight from its chain neighbour, whose clock leaf it
shares.

The plan left out the load that the new sink adds to that leaf. The leaf
also clocks ``u_control.valid_q1``, the end of the block's worst hold path
from ``eq_valid``, and the flop and its wire made the leaf 1.3 ps slower and
raised that flop's hold time by 1.3 ps, so the hold slack at FF fell from
+6.6 to +4.3 ps at the block and from +4.4 to +1.8 ps in the flat timing
(r24, r25). A later change that adds a sink should take a leaf that clocks
no end of a thin hold path.

Spares and reach
~~~~~~~~~~~~~~~~

``scripts/eco_spares.py`` maps the data onto the start's free spares from the
Release 1.3 spare list. It places each gate first at the mean of the start
cells and the other gates that it connects to, then takes for each gate, the
best anchored first, the nearest free spare of its kind, and places the rest
again from the spares taken so far. A spare counts as free only while every
input is on its module's tie net and no output drives a load, so a later
change cannot take it twice. Each distance from a spare to the start cells
that drive its inputs, or that its output drives, is compared with the reach
of the driving cell's master (Spare cells, Reach).

The restart takes 13 spares in five modules (``spare_36``, ``spare_39``,
``spare_40``, ``spare_41`` and ``spare_43``), in the control band between the
configuration registers (x near 125 to 134 µm) and the loop's clear logic
(x near 77 to 98 µm). The farthest reaches are from the commit strobe's flop
to the frequency clear's OAI21x1, 36.3 µm against 56.3 µm, and from the packet
decode to the write's NAND2x1, 25.5 µm against 75.3 µm. The least margin is
19.9 µm.

Armed bit
~~~~~~~~~

The armed bit must take writes and commits while the subcarrier is disabled
and the loop's clocks are stopped, so its flop takes a leaf of the
free-running clock that the configuration registers use (design review, R34).
The script takes as its partner the nearest ``u_config`` register whose clock
leaf no clock gate drives, traced from the leaf back to the root:
``u_config.ki_sel[0]``, 9.3 µm from the spare flop ``spare_36_sdfhx1_8``. The
flop takes the partner's clock leaf and scan enable, and follows the partner
in its chain, so the second of the top's four chains grows from 778 to 779
flops, within the limit of 1,000.

Nets and frozen items
~~~~~~~~~~~~~~~~~~~~~

The change touches 32 nets: the 13 nets that the spares drive, the 11 nets of
the start that they read (two of them lose load pins), the five tie nets of
the modules whose spares leave them, the clock leaf, the scan enable and the
chain net into the partner's successor. The router routes the new nets, and
every net of the start that gains or loses a pin loses its wires and is
routed again. The router also moves some wires of neighbouring nets. When the
spares were inserted, the top's 65 new tie nets came with 45 rerouted start
nets (r21), about 0.7 a net, so the goal on ``nets_rerouted`` is 32 × 1.7 =
54, set in ``signoff/gibli_cpr_restart.toml`` before the first sign-off run.
Its ``[frozen]`` table keeps the ports, pins, pin order, outline, base layers
(every cell, the fill among them, in its place) and the clock tree against the
routed Release 1.3 block, with the spare flop excepted from the clock tree,
whose leaf gains it as a sink. The goals hold cells added, removed, resized
and moved at zero.

Flow
~~~~

``make restart-route`` maps the change (``build/restart/gibli_cpr/eco_map.tcl``)
and runs ``flow/restart/eco.tcl`` on the routed Release 1.3 block. It checks
that each spare is still tied, reconnects the spares and the moved load
pins, splices the flop into its chain, checks that no cell was added, moved,
resized or removed, destroys the wires of every touched net, and routes them
incrementally. The block's released final stage then extracts the layout and
places no fill, since none is missing. The next metal-only change needs only
a new data file.

Power recovery (Release 1.5)
----------------------------

Release 1.5 lays the 15.0 GBd block out anew for power at 937.5 MHz. It
carries the Release 1.4 function in the outlines and with the pins of the
15.0 GBd levels, and it gets spare cells as Release 1.3 does. This section is
the plan: each fix below goes at a cause that the breakdown of the Release 1.4
levels measured (run record r26), with the saving that the flow's own power
report gave at the workload's activity after global routing (run record r27).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off counts the tile at 11.41 mW on ``tile_random``. The 1,977 registers
take 3.96 mW, almost all of it in their clock pins (about 1.6 µW each at
937.5 MHz, whatever the data do), the clock tree 1.26 mW and the logic
6.18 mW, of which 0.98 mW is in the 730 buffers of timing repair. The stage
gates open both as a valid enters a stage and as it leaves, so in
``tile_random``, whose valid is set in 76% of the slots, each stage loads the
stale content of the stage before it in about a fifth of the clocks, and the
datapath behind it moves on those loads although no output takes them. The
hold line shifts 384 registers at every symbol. At the block's workload the
offsets, 60 registers in each tile, are reloaded with values that they
already hold, and the ``theta`` input register and the pipeline of (c, s)
behind it, 96 registers, and the choice input register, 20, move seldom.

The top's own cells take about 15.6 mW in sign-off's count. Most of it is
the wire between the band and the tiles: 7,100 repeaters take 3.9 mW, the
1,065 output port buffers 1.7 mW and the clock tree 1.7 mW. Of the top's
3,171 registers only 120 hold still at the workload (the configuration, the
search's spacing line and offsets), and they take about 0.2 mW.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Fix
     - Cause
     - Tile, ``tile_random``
     - Tile at the block's workload
     - Top
   * - Synthesis and every layout step price the power of the level's test
       run, at 1% of power for 1% of area, and setup repair spends slack
       beyond its target on area and power
     - Cells and repair buffers sized for slack that the paths do not need
     - -0.51 mW (-4.5%)
     - -0.43 mW (-4.3%)
     - -0.54 mW (-4.1%)
   * - Registers without a clear load only as a valid enters their stage
       (Gibli-CPR specification, Tile pipeline)
     - Stale loads as a valid leaves
     - -1.62 mW
     - -0.04 mW
     - None
   * - Edges 5 to 14 of the hold line become a ring of ten rows, one of which
       is clocked for each symbol
     - 320 registers shifted at every symbol
     - -0.21 mW
     - -0.48 mW
     - None
   * - The offsets, the ``theta`` input register, the registers of (c, s)
       and the choice input register load only a value that differs from
       the one held
     - 60 offsets registers reloaded with the values that they hold, and 116
       registers of the phase and the choice, which seldom move at full load
     - +0.20 mW (the comparators)
     - -0.23 mW
     - None

The RTL fixes are one patch, ``eco/low_power.patch``, applied after the
restart's. A change gate compares with the value that its register holds, so
a register that a short reset leaves unknown would keep its gate unknown in a
four-state simulation. The registers of (c, s) fill from ``theta`` through a
chain of four, so their gates also stay open for four clocks after the reset. It changes the tile's RTL and the specification alone. Every
output keeps its value in every cycle, so the model, the locked testbench,
the cases and the stack testbench stay those of Release 1.4, and the loop and
error-return counts stay 11 and 6 cycles. The ring and the new gates move
registers, so the patched RTL cannot be proved against the RTL before it by
register correspondence, and the bit-exact cases stand in for that proof.

Glitch power is in neither of sign-off's figures, since its activity comes
from a run without cell delays, so no register is added against glitches.

Settings
~~~~~~~~

The power-recovered base runs the released stage scripts with the following
differences, each for the reason given.

.. list-table::
   :header-rows: 1

   * - Setting
     - Released flows
     - Release 1.5
     - Reason
   * - Synthesis
     - Timing and area
     - The power of the level's test run priced at 1% for 1% of area
     - -2.6% of the tile's netlist power before layout, for 2.5% more area
   * - Placement, tree and repairs
     - Timing and area
     - The same price, and slack beyond the target spent on area and power
     - -4.5% of the tile's power after global routing
   * - Block route
     - Detailed routing
     - Detailed routing, then hold and setup repaired to the stage margins
       on the extracted wires, in rounds that route and extract again
     - The priced block ended routing with hold within 2 ps of zero at FF,
       and flat timing reads hold some picoseconds worse than the block
   * - Tile pins
     - Placed by the pin placer after the first placement
     - Fixed where the 15.0 GBd tile has them, as in the 16.0 GBd grade
     - The block takes the new tile in the same pins and pin order

The test runs are those that sign-off measures the levels by, the tile's
``tile_random`` and the block's ``workload``, dumped from the RTL of the
patched copy.

Settings tried and left out: leaf clusters of 24 and 40 registers with
diameters of 30 and 40 µm, a skew limit of 60 and 90 ps, RVT tree buffers,
BUFx4 and BUFx6f alone, a leaf slew of 70 ps and a load ratio of 1.5 each
gave a tree of 1.23 to 1.34 mW against the default's 1.21 mW. A price of 2 and
4 in layout and of 4 in synthesis each gave 0.0 to 0.1 mW more than a price
of 1.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Target
     - Expected from the fixes
   * - Tile, sign-off's ``power_mw`` on ``tile_random``
     - 11.41 mW
     - At most 10.25 mW
     - About 9.2 mW
   * - Block, sign-off's ``power_mw``, the tiles at their own figure
     - 198.16 mW
     - At most 178.0 mW
     - About 162 mW (16 tiles at 9.2 mW and the top at about 15 mW)
   * - Block at full load, the idle check
     - 182.43 mW
     - At most 164.2 mW
     - About 166 mW (the tiles at about 9.4 mW and the top at about 16.5 mW)

The sign-off figures meet their goals through the tiles, whose
``tile_random`` run pays for the stale loads that the chip's full load never
makes. At full load every slot is valid, so only the ring, the offsets'
gate and the priced layout act, about 10% of the tile and 4% of the top, and
the figure is expected to end about 2 mW over its target. The top's share
cannot fall by the tenth that the split assumed without less wire between the
band and the tiles, which the fixed pins and outline leave in place.
