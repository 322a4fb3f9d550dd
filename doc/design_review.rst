Design review
=============

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it. Each finding below gives its failing
case, the fix now in the specification, and the test or run that covers it.
Testbench cases are named ``bench/CASE`` after their case files.
Findings R11 to R14 come from a second review of the plan, made after both
levels had been signed off, on transfers at the end of reset, the enable
sequence and the frame sync. Findings R15 to R19 come from a review of the
landed work against its tests and its hand-off, with runs named in
``runs/``. Findings R20 to R23 are the hazards of the Release 1.1 change,
the frequency hold in ``CTRL`` bit 1, which is made as an ECO on the routed
block. Findings R24 and R25 come from a separate review of that change, made
from the requirements, the specification with the change and the patch
alone, which worked the commonest cases and every mode change through the
patched RTL and model. Findings R26 to R29 come from a review of the 16.0 GBd
grade's timing plan (Floorplan, 16.0 GBd grade), made from the requirements
and that plan alone, which worked the worst tile path, a path between the
levels, the SLVT budget against idle power and IR drop, and hold at FF
through it with the kit's Liberty. Findings R30 to R37 come from a review of
the spare cells' plan (Floorplan, Spare cells), made from the requirements
and that plan alone, which worked a two-gate fix at the far end of a grid
cell, a fix that needs a flop, the scan chains and the tile's frozen items
through the first inserted layouts with the kit's Liberty and wire values.
Findings R38 to R45 come from a review of the Release 1.4 loop restart, made
from the requirements, the plan and the patched specification and interface
alone, which worked a restart in mid-traffic, with an enable, in a drain,
while disabled, with the hold, at the sync's fourth byte, with a cancelling
write, around a reset, by broadcast over the stack and with the loop's
clocks stopped.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tile registered its enable and reset behind its own root clock
       gate. After a disable the gate closed, the enable register stopped, and
       neither a later enable nor ``rst_n`` could reach it. In four-state
       simulation the gate enable was unknown at power-up.
     - high
     - The enable and reset registers and the gate's enable logic sit on the
       ungated root branch ahead of the gate (specification, Tile).
     - ``bench/enable`` (disable, enable, reset while disabled),
       ``tile bench/tile_gating``, and the four-state reset simulation
   * - R2
     - Levels of ±16 to ±112 put the corner point at radius 158. Rotated by
       an eighth of a turn it clipped to 127 and sliced wrong at about half of
       all carrier phases.
     - high
     - Levels ±10, ±30, ±50, ±70 (corner radius 99) with a comparison
       slicer at 0, ±20, ±40, ±60 (specification, Number formats and
       Slicer).
     - ``bench/sweep``, whose generator asserts no decision error over a
       full turn with every constellation point
   * - R3
     - The sum of 32 phase errors stays under 2^13, so with f in 16-bit
       phase units an integral shift of 13 gave only -1 or 0. A truncating
       shift drifted and never locked, and plain rounding left a static error.
     - high
     - Φ and F carry 16 fraction bits, shifted terms round to nearest with
       ties away from zero, and the gain fields cover only the stable range
       (specification, Loop).
     - The loop study (specification, Loop performance), ``bench/workload``
       and ``bench/extremes``
   * - R4
     - An instance left reset after a packet's first two bytes, took the data
       bytes as header and address and stayed two bytes off for good.
     - high
     - A packet is exactly four consecutive valid bytes, and the byte count
       clears on every idle cycle and in reset (specification,
       Configuration).
     - ``bench/config`` (reset released at each byte position, short and
       long runs, other ID, broadcast, a packet in the cycle of a sync)
   * - R5
     - The top registered ``rst_n`` once and each tile again, so after release
       the top counted a symbol that the tile's input stage still held in
       reset, and on assertion the data outputs stayed nonzero for one cycle.
     - medium
     - The top's own logic takes reset, valid and enable from a second
       register, so both levels change on the same edge (specification,
       Control and reset).
     - ``bench/reset`` (a symbol in each of the first three cycles after
       every release), outputs compared in every cycle
   * - R6
     - With four angles at -3h, -h, h, 3h a locked loop tied between -h and
       +h, and every corrected symbol left h off phase.
     - medium
     - Offsets (k - floor(N/2))·Δ, which hold zero for every N from 3 to 6,
       and ties go to the zero offset first (specification, Search).
     - ``bench/locked``, whose generator asserts that every corrected symbol
       equals its constellation point
   * - R7
     - The tile's locked limits carry no port entries, so the tile's
       constraints had no stated delays, drivers or loads.
     - medium
     - The tile budgets are derived from the block's and stand in the tile's
       sign-off configuration.
     - The tile's sign-off timing run
   * - R8
     - Outline sizes off the row, site and track grids left pins between
       tracks.
     - low
     - Every edge on a 0.432 µm grid in x and a 2.16 µm grid in y.
     - The floorplan check in CI
   * - R9
     - The loop count left out the second summing stage, so the loop is 11
       registers, not 10.
     - low
     - The count is 11 with two spare against 13, and the gains are set for
       the real delay.
     - ``bench/step``, which measures the loop delay at the ports and asserts
       at most 13
   * - R10
     - The locked cell counts are twice the estimates and would allow
       netlists that do not fit the planned outlines.
     - medium
     - No change to the limits, which are ceilings. The size is held by
       ``TEST_ANGLES`` and by the outline fixed at RTL freeze.
     - The cell count recorded in the run table at each synthesis
   * - R11
     - A configuration packet whose header was sampled at the edge that first
       sees ``rst_n`` high lost the header to the decoder's reset, and the
       rest was framed as a fragment. A run of five bytes starting at that
       edge was framed from its last four bytes and written. Symbols at that
       edge were already dropped whole, because the tile's input registers
       have no reset and its valid register leaves reset with the top.
     - medium
     - A transfer sampled at that edge is dropped whole on every port and the
       next one is the first accepted (interface, Reset). A valid byte seen in
       reset sets the byte count to its too-long value, so a run that the
       reset cuts is never taken.
     - ``bench/reset_edge``, ``bench/config`` and the model's unit tests
   * - R12
     - The plan accepted symbols from the cycle after an enable, while the
       tiles' phase inputs and sine and cosine registers still held the
       phase from before the disable. The first blocks would have been
       derotated by the old phase and fed its errors into the cleared loop.
     - medium
     - None needed in the design, whose first accepted symbol after an
       enable at edge s is the one sampled at s+3, the first whose
       derotation uses the cleared phase. The specification now states that
       the outputs from then on equal those of a block just out of reset
       (interface, Enable and disable).
     - ``bench/reenable`` (loop locked at 30 degrees before the disable)
   * - R13
     - An enable that committed while a disable was draining cleared Φ and F
       at once. Phase errors of symbols accepted before the disable then
       reached the cleared loop, so the restart depended on when the enable
       came.
     - medium
     - An enable requested during the drain is held until the drain ends and
       then runs the normal enable sequence. The clocks stay on in between
       (interface, Enable and disable).
     - ``bench/drain_enable`` (an enable at every edge of the drain)
   * - R14
     - A packet's write reached the shadow registers one edge after a frame
       sync sampled in the packet's idle cycle committed them, so a packet
       that had ended before the sync waited a whole frame. The interface
       did not say which byte position a sync still takes.
     - low
     - The commit reads the sync from a second register, so a sync sampled in
       the packet's idle cycle or later takes it, and one sampled with the
       fourth byte or earlier does not (interface, Configuration).
     - ``bench/sync_edge`` and the model's unit tests
   * - R15
     - Idle symbols were zero in the reset rows and in the ``search`` and
       ``sweep`` cases, and idle bytes in every case but ``config``. A zero
       symbol gives zero phase error and the same distance at every test
       angle, so a design that let an idle slot into a sum could pass.
     - medium
     - Every block case drives random data on ``eq_*`` and ``cfg_in_data``
       whenever their valid is low, and the generator asserts that output
       data are zero while their valid is low. Of five faults planted in
       scratch copies, the final rotator's clear without its valid hid behind
       the zero symbols of ``search`` and is now caught there. The others
       were already caught by the tile cases and ``gaps``.
     - Every block case, ``bench/search`` in particular (verification, Idle
       inputs)
   * - R16
     - The hand-off constraints were copies of the flow's, which source the
       port budget script of the sign-off command by its absolute path, so the
       chip's top could not read them.
     - medium
     - ``make handoff`` writes standalone constraints for each level, mode
       and corner with the budgets resolved on the routed layout. A file for
       all corners could not match sign-off, because the register nearest the
       mean clock arrival differs between SS and FF (up to 1.8 ps).
     - ``make handoff-check``, run r13: every port within 1 ps of sign-off
       (verification, Hand-off constraints)
   * - R17
     - No case could see that the tiles' clocks stay on while an enable
       waits for the end of a drain (R13), because the ports show the same
       outputs either way.
     - low
     - An assertion bound into ``cpr_control`` checks the tiles' clock
       enable on every edge of a held enable. Sign-off refuses a bench that
       binds into the design, so it runs in a make target of its own.
     - ``make control-checks`` (verification, Control assertion), failed
       on a planted fault that the port checks missed
   * - R18
     - The block, four-state and power benches each held their own copy of
       the code that reads and drives the case files.
     - low
     - One package holds the row types, the loader and the enable packet.
       Every bench prints the same lines and figures as before.
     - Sign-off's bench and gate-level runs, ``make own-checks``, run r13
   * - R19
     - The block's grid stage set resistances for M8 and M9 with no source,
       and it was not said which IR-drop figures depend on them.
     - low
     - The values are the kit's extraction rules for those layers
       (Gibli-CPR floorplan, Power grid). Only the router's grid check reads
       them, and sign-off's drop figures use the kit's own resistances.
     - Run r13's IR drop, from sign-off
   * - R20
     - A hold that the loop took from the shadow register or from the sync
       strobe would act at the commit edge itself, one update before a gain
       change committed by the same sync. The integral of the commit edge
       would then be lost from the held F.
     - medium
     - The loop reads only the active hold register, so a hold committed at
       edge c first keeps F at the update of edge c+1 (interface, Frequency
       hold).
     - ``bench/hold``, whose generator asserts a nonzero integral at every
       commit edge and a gain change in the same sync as a hold, the model's
       unit tests, and all three hold cases with the fault planted
   * - R21
     - A hold kept through an enable could keep the F of the loop from
       before the disable if the hold took priority over the enable's clear.
       The restart would then depend on the history before the disable,
       against finding R12.
     - medium
     - Reset and the enable's clear take priority over the hold, so F is
       zero after an enable and stays zero while the hold is set
       (specification, Loop).
     - ``bench/hold_enable`` (a hold through a disable and an enable, a
       hold written while disabled, a hold committed during a drain)
   * - R22
     - Without a reset on the shadow hold, a sync in the first accepted
       cycle after a reset would commit the hold from before the reset.
       Without a reset on the active hold, F would stay at zero after a
       reset until the next sync.
     - medium
     - Reset clears both the shadow and the active hold, with Φ and F
       (interface, Frequency hold).
     - ``bench/hold_reset``, in four states and in two states from a start
       of zeros, with each reset removed in turn
   * - R23
     - Release 1.0 ignores ``CTRL`` bit 1, and the ``config`` case writes
       ``CTRL`` with 0xFFFE. Under Release 1.1 that write sets the hold, so
       the case could change meaning.
     - low
     - None needed. The hold committed with the disable acts only on updates
       that no accepted symbol uses, and the ``CTRL`` write that enables the
       subcarrier again clears the bit, so the case files are those of
       Release 1.0. Firmware must carry the hold bit
       in every write of ``CTRL``, because a write of the enable alone clears
       it (interface, Frequency hold).
     - ``bench/config`` on both releases, and ``tests/gen_cases.py
       --check``
   * - R24
     - Firmware written for Release 1.0 may set ``CTRL`` bit 1, which
       Release 1.0 ignored. With a disable, then ``CTRL`` = 0x0003 at the
       next sync, the enable clears F and the hold keeps it at zero, so a
       loop 150 kHz off settles about 86 degrees off and most symbols slice
       wrong, where Release 1.0 relocks.
     - medium
     - The interface now requires unlisted data bits to be written as zero
       and states that Release 1.0 firmware which sets bit 1 must clear it
       (interface, Configuration and Frequency hold). The bit stays in
       ``CTRL`` as the change asks. The integration notes repeat it for the
       chip's firmware.
     - ``bench/hold_enable`` shows the held F of zero after an enable
   * - R25
     - The concurrent-events row for a hold written while disabled said that
       the following enable "clears it", which reads as clearing the hold,
       where the RTL and the model clear F and keep the hold.
     - low
     - The row now says that the enable clears F and leaves the hold set.
     - ``bench/hold_enable`` (a hold written while disabled)
   * - R26
     - The tile's control inputs get 530 ps and the top's launch 530 ps of a
       1,000 ps period less 30 ps of uncertainty. Counted from the tile's clock
       pin, a top-to-tile path would also carry the tile's own tree (some
       210 ps) and the skew, and miss by about 280 ps.
     - medium
     - No fault in the layouts, because both levels count their budgets from
       the mean clock arrival at their own registers and the block's tree
       puts the top's registers at the tiles' leaf arrival. The plan did not
       say so and now does, and holds the paths between the levels to the
       flat bar.
     - Flat timing of the grade (r17): top to tile +199.2 ps setup at SS and
       +45.2 ps hold at FF, tile to top +266.0 ps and +22.0 ps, register to
       register. The flat check reports both groups at every run from
       Release 1.3, ports and scan paths included (r20: +64.0 and +16.5 ps,
       +106.3 and +22.0 ps)
   * - R27
     - The plan gave every port group at least 89 ps at 1.0 ns, but its own
       table left the block's configuration inputs 27.3 ps.
     - low
     - The plan names 27 ps and the configuration inputs as the tightest
       group.
     - The grade's block sign-off timing (r18)
   * - R28
     - The plan put the worst tile end's need at a sixth of an SLVT swap's
       gain over its path. The kit's SS Liberty gives 16% to 22% a cell, some
       190 ps over the path, so the need is a fifth, and the repair acts on
       every end under 77 ps at 15.0 GBd, not only the 138 that miss.
     - low
     - The plan's SLVT estimate is 6% to 19% of the tile's cells.
     - The SLVT check and the stage reports (r17, r18)
   * - R29
     - The plan gave INVx1 leakage as 2.55, 0.25 and 0.026 nW, half the sum
       of the Liberty's two state values.
     - low
     - No change of figure. The plan's values are the mean over the input
       states, which is the cell's leakage with its input equally often high
       and low, and it now says so. The ratios and the tile totals were not in
       question.
     - Leakage from the grade's sign-off power (r18)
   * - R30
     - The reach assumed an INVx1 as the weakest driver (6.38 kΩ). The full
       adder's outputs are far weaker (FAx1 RVT 30.25 kΩ at SS), and one logic
       cell in seven is an adder. A fix on an adder 31.75 µm from its spare
       (``_24907_`` in the top) spent 217.5 ps in its wires against 106.7 ps.
     - high
     - The reach is now given for every logic master from its own output,
       with 15% of the period for a fix's wires, and the top's grid gains
       modules beside the adders that its regular grid leaves beyond their
       reach.
     - The spare check, each logic cell against its own master's reach (r20)
   * - R31
     - The plan timed an XOR2x1 while every module holds an XOR2x2, so the
       two spare gates take 108.0 ps and not 94.2 ps.
     - medium
     - The plan times the module's own XOR2x2, and the return wire is driven
       by the module's weakest spare, the SDFHx1.
     - ``make BASE=spare spare-plan`` (r20)
   * - R32
     - The second wire of a fix runs from the module to the old load, which
       can lie farther than the driver: ``rebuffer20579`` is 49.09 µm from
       the spare XOR2x2 that a fix on ``rebuffer20578`` (35.56 µm) would use.
     - low
     - The plan says that the reach counts the driver's distance twice, and
       that the load, a logic cell itself, lies within its own reach of a
       module, which bounds the longer wire.
     - The spare check, every logic cell against its reach (r20)
   * - R33
     - Five of the top's 72 modules had no clock leaf and twelve no scan
       enable within 39 µm, so a fix with their flop pays a longer clock or
       enable wire.
     - medium
     - The plan's flop steps take the clock, scan enable and chain of a
       neighbouring logic flop, and the spare check reports the largest
       distance from a spare flop to the nearest logic flop.
     - The spare check's flop figure (r20)
   * - R34
     - In the tile 84 of 85 clock leaves lie behind a clock gate, so the
       nearest leaf gives a fix's flop the enable of whichever stage is near,
       which neither hold nor skew would show.
     - medium
     - The plan's flop steps take the leaf under the gate whose enable
       covers the fixed logic, not the nearest.
     - First used in Release 1.4: the restart's spare flop takes the leaf of
       a configuration register that the ECO stage traces back to the root
       through no clock gate (Floorplan, Loop restart), and
       ``bench/restart_disabled``, which arms the restart while the loop's
       clocks are stopped, passes on the routed netlist in sign-off's gate
       simulation (r24). That case gives the same outputs with the flop on a
       gated leaf, so the trace is the check that tells them apart
   * - R35
     - The tied-off spare flops are unclocked registers in timing (16 a
       tile) and stand off the scan chains, which the plan did not say.
     - medium
     - The plan gives both with their reason: the flops' outputs reach
       nothing, so no fault on them is observable, and a fix that uses one
       puts it on a chain.
     - Sign-off's clocks and the project's scan check on the spare base (r20)
   * - R36
     - The plan counted 1,224 idle flops; the block holds 16 × 16 + 72.
     - low
     - Corrected, with the top's 65 modules: 321 flops.
     - Spare check counts (r20)
   * - R37
     - Legalisation took some cells up to 4.84 µm from their anchor, over the
       plan's 4 µm, and one top cell lay 37.15 µm from its nearest spare flop,
       over the anchors' allowance.
     - low
     - The grid now allows 5 µm, and the check measures each logic cell to
       the placed spares of each kind rather than to the anchors.
     - The spare check's margins (r20)
   * - R38
     - A restart clears Φ and F but not the loop's detector and summing
       registers, so the updates of edges s+1 to s+10 still integrate the
       errors of symbols measured against the old phase. At ``ki`` 16 they
       can move F by up to 152,320 units in Release 1.4, about 0.53 MHz, near
       the edge of the lock range, and by twice that at ``ki`` 15, so a
       restart need not start the loop from rest. Finding D8 gives the bound
       of Release 1.6.
     - medium
     - No design change: clearing those registers takes more flops than
       the spares near the loop hold. The interface states the bound and
       the sequence that starts from rest, a restart written with the hold
       and the hold released by a sync at s+8 or later.
     - ``bench/restart_hold`` (F held at zero through a restart) and the
       edge table of the interface (Loop restart)
   * - R39
     - From the first symbol derotated with the cleared phase until the loop
       locks again, errors and corrected symbols leave with their valids
       high, and the loop can lock a quarter turn away from before.
     - medium
     - The interface states it and what the equalizer and the demapper
       should do over the lock time.
     - ``bench/restart``, whose generator asserts that the outputs differ
       from the first cleared symbol on and that the loop locks again
   * - R40
     - Firmware cannot read back whether a part has the restart: the 16.0
       GBd grade and every release before 1.4 ignore the write silently.
     - medium
     - The interface names the only build with the register and says that
       firmware chooses the restart from the release that it knows.
     - Text only: no case writes 0x03 with bit 0 set to an earlier release
   * - R41
     - Only unlisted data bits were reserved, so firmware for an earlier
       release could legally write 0x03 with bit 0 set and now restarts the
       loop at every sync.
     - low
     - The interface now says that such firmware must not write the address.
     - Text only
   * - R42
     - The edge at which the loop's clock stops after a disable could not be
       derived, and the interface gave the tiles' stop as 24 cycles after
       the commit, where their gates pass edge d+26.
     - low
     - The interface gives the top datapath gate's last edge, d+24, and the
       tiles', d+26, from the unregistered and the registered gate enable.
     - ``bench/restart_drain`` and ``bench/restart_disabled``, whose restarts
       at d+24 and after change no output
   * - R43
     - The corrected symbol sampled at edge s+2 was said to keep the old
       phase, but its search window holds the distances of the first cleared
       block, so it can differ.
     - low
     - The interface gives errors up to s+2 and corrected symbols up to s+1
       as unchanged.
     - ``bench/restart``, whose generator leaves that one output free and
       asserts the rest
   * - R44
     - "One write gives one restart" fails for a write that a reset clears or
       that a sync commits while the clocks are stopped, and the reset's edges
       against the commit were stated loosely.
     - low
     - At most one restart a write; the reset window is given in edges of
       ``rst_n`` sampling, from r-6 to r+2.
     - ``bench/restart_reset`` and ``bench/restart_disabled``
   * - R45
     - A reset of one stack instance between a broadcast restart and its sync
       clears that instance's armed bit and holds back the sync, so the
       instances north of it restart a frame or more later.
     - low
     - The interface states the case and the broadcast write of 0 that
       avoids it.
     - The stack testbench's ``restart_split``, in which the instances
       north of a reset one restart at the next sync, and a broadcast write
       of 0 after a second reset leaves the instance north of it unchanged

The same review found no change in the frozen items: the outline, pins and
pin order, the place and connections of every start cell and the clock tree's
cells, sinks and wires were unchanged at both levels. Its count of the start's
signal nets that the router had rerouted, 24 in the tile and 20 in the top,
none of them a clock, was taken on the first layouts of r20, with the top's
first grid of 72 modules, and leaves the new tie nets out. Sign-off's
``nets_rerouted`` in r21, on the final grid, counts the tie nets too: 40 in
the tile and 110 in the top. A comparison of the start and routed DEF of the
databases that r21 signed off (unchanged by SHA-256 in r23) splits these into
16 tie nets and 24 start nets in the tile, and 65 tie nets and 45 start nets
in the top, whose final grid has 29 more modules beside its adders.

Review of the power recovery (Release 1.5)
------------------------------------------

Findings L1 to L8 come from a review of the power-recovered base, made from
the requirements, the plan (Floorplan, Power recovery) and the change alone:
the power patch and its patched copy, the base's flow settings and rules, and
the two sign-off configurations with their locked limits. The patch changed
twice while it was reviewed. Its first form had the load, final and
enter-or-leave gates, the offsets' comparator and the ring. The second added
change gates on ``theta``, the (c, s) registers and the choice, and the third
keeps the (c, s) gates open for four clocks after a reset. The first layouts
(tile ``final.def`` e7d9706d, block a61a76f3) are those of the first form,
and the second layouts (tile ce546177, block 2e8eae73) those of the second.
No sign-off run of either level had finished, apart from the tile's power
alone on the first layouts.

Scratch simulations put the Release 1.4 tile and the patched tile side by
side on the same random ports and compared every output in every cycle in
four states. They drove valids at 5% to 100%, ``clk_en`` low for up to 25
clocks, resets of 1 to 13 clocks at random points of the ring, power-up resets
of 1 to 8 clocks, offsets that change while the valid is low, and a slowly
moving ``theta`` and choice. About two million cycles on the first and second
forms and 600,000 on the third showed no difference and no unknown output.
Mutants of the new logic were run against the four tile cases, the twelve
block runs and this bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the second form the (c, s) registers of edges 2 and 3 still hold an
       unknown when a reset of four clocks ends, because ``theta`` is known
       only from the tile's second reset edge and the chain is four registers
       long. Their change gates compare with that unknown, so in four-state
       gate simulation the gates pass an unknown clock and the flops never
       leave it, and every error output stays unknown after reset. On the
       second layouts the idle check's workload run differed from its case in
       all 256 cycles, and the four-state bench found an unknown output in 41
       cycles. The RTL hides it, because its flops load on a clock that goes
       from 0 to unknown.
     - high
     - The third form keeps the (c, s) gates open for four clocks after each
       reset, which fills the chain from a known ``theta``. The tile cases,
       the block runs and the side-by-side bench pass on it. The other change
       gates compare with registers that the reset itself fills from inputs.
       Fixed in the released patch.
     - Scratch gate simulations on the second layouts' netlists (block
       testbench, ``workload``: every ``err_*`` unknown from cycle 11) and
       the idle check's own run. On the released patch, the four-state tile
       cases on its synthesized netlist, and the project's four-state reset
       check and idle check and sign-off's gate simulation in r28 and r29
   * - L2
     - The idle check gave 165.64 mW at full load on the first layouts
       (tiles 149.58 mW, top 16.06 mW), over the target of 164.2 mW. The top
       fell 0.17 mW from Release 1.4 where the plan expected 0.54 mW. Nothing
       fails on the target, since the idle check judges only the 15% share
       and ``signoff/pending`` has no row for it. The 155.35 mW of the second
       layouts is void, because their workload run failed (L1).
     - medium
     - The figure of the released form is recorded, and the miss stands in
       ``signoff/pending`` under a key of the project's own, with its figure
       and cause.
     - ``make BASE=low_power idle-power`` on the first layouts and in r28
       (165.32 mW). Listed as a miss
   * - L3
     - The patch changes only the specification, so the verification text
       still says that a hold line clocked on idle cycles changes no output,
       that a datapath gate stuck at 1 survives because its registers load
       only values that no output takes, and that a root gate held open in
       every tile costs 12.3% idle. In Release 1.5 a ring row's gate carries
       the write. A row gate stuck at 1 fails all four tile cases. New
       mutants change no output and pass every tile case and block run: a row
       gate without its write or reset term, a load gate given back the
       leaving valid, a change gate without its comparison or reset term, and
       the offsets compared without ``off_cos`` (L7).
     - medium
     - The patch's verification text gives the faults of the new gates and
       those that no case shows, with their reasons (Clock gates of
       Release 1.5).
     - Scratch mutant runs, and sign-off's mutant draws of r28 and r29
   * - L4
     - ``rtl/cpr_clock_gate.sv`` now holds a second module,
       ``cpr_change_gate``, where the RTL keeps one module to a file.
     - medium
     - A power patch may change ``rtl/`` and ``doc/`` alone, so the design
       files cannot list a new file. The change gates are written inline in
       the tile, and ``rtl/cpr_clock_gate.sv`` is that of Release 1.4.
     - Reading of the released patch
   * - L5
     - The ``theta`` change gate compares all 16 bits, but ``sincos`` never
       reads bits 4 to 0. In the block's ``workload`` the ``theta`` of tile 0
       differed from the held value in 2,514 of 2,593 valid cycles, in 1,575
       of them only in those five bits, so the gate stands open 97% of the
       time. Five flops, ``theta_q[4:0]``, now exist only for the comparison
       (1,986 flops against 1,981 in the first form), and the tile
       configuration's allowance for ``theta[0]`` to ``theta[4]`` as unread
       inputs no longer holds.
     - low
     - The gate compares bits 15 to 5 only, so the five low bits are read by
       nothing and keep no register, as in Release 1.4.
     - Scratch monitor on ``u_tile[0]`` in the block testbench, and sign-off's
       structure check of the tile in r28 (the five unread inputs stay
       listed)
   * - L6
     - The ring's read multiplexer follows the free-running pointer, so
       while the tile clock runs without valids its output changes in every
       clock and moves the final rotators' multipliers, where the line of
       Release 1.4 stood still. After traffic stopped with the clock running,
       the read data changed in 159,680 bits over 10,000 clocks against none
       in Release 1.4, and at 25% valids in 159,488 against 70,378. This is
       power at partial load, and idle power if a root gate stays open while
       disabled, so the 12.3% of the verification text no longer bounds that
       fault.
     - low
     - The verification text states the cost (Clock gates of Release 1.5).
       At full load every slot is valid and the multiplexer moves with the
       data in either form, so the figures of the targets do not carry it.
     - Scratch toggle count on the side-by-side bench. Stated, not fixed
   * - L7
     - An offsets change gate that compares ``off_sin`` alone passes every
       tile case and block run. The tile cases change every offset bit in
       every row, and in the block ``off_cos`` never changes without
       ``off_sin``, because the sine rises strictly over the reachable
       spacings. The tile is signed off on its own ports, where the fault
       would keep stale offsets.
     - low
     - None in the cases, which are locked. The verification text names the
       fault as one that no case shows.
     - Scratch mutants on the first and second forms. Listed as a miss
   * - L8
     - ``scan_en`` raised outside scan shift opens the ring's row gates and
       changes the corrected outputs, where Release 1.4 kept its outputs.
       The interface does not say that ``scan_en`` must stay low in the
       functional mode.
     - low
     - The interface states that ``scan_en`` is low in functional operation.
     - Side-by-side scratch bench with ``scan_en`` raised for up to 5 clocks
       at random: 1,064 of 19,994 cycles differ. Stated in the patch

The cases below were worked without a fault. Each names the run that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Case
     - Result
     - Covered by
   * - Idle share
     - When the subcarrier is disabled, the top drops each tile's ``clk_en``
       after the drain and the root gate stops the tile clock, so the ring
       pointer, the row gates and the comparators do not move. The first
       layouts gave 2.77 mW idle against 165.64 mW (1.7%), where Release 1.4
       gave 1.5%.
     - ``make BASE=low_power idle-power`` on the first layouts, and in r28
       on the released ones: 2.85 mW against 165.32 mW (1.7%)
   * - Gate enables at reset, enable, disable, drain and restart
     - Every new enable holds ``reset``, so every register loads in reset.
       The ring pointer and the valid line run on the same gated clock, so a
       symbol in flight finds its row after any stretch of ``clk_en`` low,
       and a reset clears the valids with the pointer. The side-by-side bench
       found no difference and no unknown output.
     - Scratch bench. The tile cases, the block runs, the stack's six cases
       and the RTL four-state bench pass on each form (scratch). On the
       released form, sign-off's bench and gate simulation of both levels and
       the project's four-state reset check on the RTL and the netlists (r28)
   * - Equivalence with Release 1.4
     - The ring and the gates move registers, so no proof by register
       correspondence closes. The locked cases stand in, and the side-by-side
       bench adds random clock stops, resets and slow inputs.
     - Scratch bench. An equivalence run of the patched tile against the
       Release 1.4 RTL (registers free, from reset) ended undecided after
       723 s with 982 registers without a partner. Sign-off's proof of each
       netlist against the patched RTL and the project's proof of each routed
       netlist pass (r28)
   * - Hold at FF
     - On the first layouts the flow's worst hold after routing was +2.2 ps
       in the block (Release 1.4 +4.0 ps), with 418 hold buffers at 137
       endpoints against 131 at 55, and +10.7 ps in the tile. On the second
       layouts it is +10.3 ps with 112 hold buffers, and +9.2 ps. Sign-off's
       FF timing of the first tile (an unfinished run) gave +10.5 ps on
       scan-in paths. The paths between the levels, where Release 1.4 had
       +1.8 ps, are timed only flat.
     - r28: the tile +10.5 ps at FF in sign-off, the block +12.7 ps in
       sign-off, and +10.8 ps flat at FF, with +28.5 ps from the top into
       the tiles and +51.9 ps back
   * - Insertion delay and skew
     - The tile's tree has 129 buffers on the first layouts and 119 on the
       second, against 142, with registers at 209.6 to 273.2 ps and 222.3 to
       284.4 ps at SS. The top's tree grew to 172 buffers in 12 levels and
       147 in 13, against 135 in 11. Its latest register sits at 479.7 ps and
       469.7 ps and the tile pins at about 178 ps, so the flat insertion delay
       is near 480 ps against 600 ps.
     - ``make flat-check`` in r28: 485.9 ps and 58.4 ps at SS, 293.2 ps and
       39.9 ps at FF
   * - Setup of the new paths
     - On the first tile sign-off's SS timing (the unfinished run) gave
       +42.6 ps worst, +44.1 ps from ``off_sin[1]`` to the offsets gate,
       whose clock arrives about 120 ps ahead of the registers, and +54.2 ps
       from the ring pointer through the read multiplexer to the final
       products. On the second layouts the flow gives +29.0 ps worst and
       +38.2 ps on the offsets gate. The second form adds such paths from the
       ``theta`` and choice ports and from ``sincos``.
     - r28: the tile +39.8 ps and the block +42.2 ps at SS in sign-off
   * - Scan shift
     - The chains hold 1,981 flops in the first tile (660, 660, 661) and
       1,986 in the second (662 each), the 1,977 of Release 1.4 with the four
       pointer flops and, in the second, the five bits of L5. Every new gate
       takes ``scan_en`` as its test enable, and the spare flops stay off the
       chains.
     - ``make BASE=low_power scan-check`` in r28: 1,985 flops in the tile's
       three chains (longest 662), and every one of the block's 52 chains
       shifts its pattern and its complement at 10 ns
   * - IR drop
     - Sign-off's IR step on the first tile (the unfinished run) gave 0.24%
       on VDD and 0.19% on VSS against the tile's share of 0.5%. Its current
       comes from ``tile_random``, which drew 9.18 mW against 9.26 to 9.46 mW
       per tile at full load, so the drop understates the chip by up to 3%,
       well inside the share.
     - r28: the tile 0.27% on VDD, the block 0.62% on VDD against its share of 1.5%

The findings of the plan's own review are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - ID
     - Finding
     - Covered by
   * - P1
     - The block's locked workload named no run of the patched design file
     - The tile's ``signoff run --only power`` on the first layouts reports
       ``total`` as 9.177 mW on the run +case=tile_random, mode func, corner
       TT. Its activity run starts the bench from the project root with
       ``+case=tile_random`` and no ``+case_dir``, so it reads
       ``tests/cases``, and it compared 1,500 cycles. The record runs of the
       released form (r28) name ``+case=tile_random`` and ``+case=workload``
       in the same way for the tile and the block
   * - P2
     - Corner, mode and window were open to the configuration
     - Both locks set ``mode``, ``corner`` and ``from_ns`` and a
       ``workload_ns`` goal (1,500 ns of a 1,599 ns run, 2,600 ns of
       2,773 ns), and an included file cannot be overridden. The tile's report
       counts the activity from 0 to 1,599 ns at TT in the functional mode,
       and the block's in r28 from 0 to the end of its run, each passing its
       ``workload_ns`` goal
   * - P3
     - The tiles count at a random workload, not the chip's
     - The idle check's full-load figure: 165.64 mW on the first layouts and
       165.32 mW on the released ones (r28), against 164.2 mW (L2). Listed in
       ``signoff/pending``
   * - P4
     - The tile's port loads are not locked
     - The ``[[timing.port]]`` tables of ``cpr_tile_spare.toml`` and
       ``cpr_tile_low_power.toml`` are equal, the block's limits files differ
       only by the power table and its two goals, and ``constraints/`` is
       unchanged. Compared by reading in the review and in the run record of
       r28
   * - P5
     - Glitch power is not in either figure
     - None needed

Review of the phase detector (Release 1.6)
------------------------------------------

The loop of Releases 1.0 to 1.5 settled for good away from a quarter turn:
at 150 kHz from every carrier phase of 10° to 22.5°, and at ±575 kHz from zero
phase on 9 of 40 symbol sequences, about 16° off (finding D1). Findings D2 to
D8 come from two reviews of the change, made from the requirements, the plan
and the patched specification, with the patched RTL and model for running
cases. They worked widths and overflow, the ring at its boundary, noise,
received levels, carrier phases against the 8-bit grid, every gain pair, the
frequency hold and the restart through the loop-only and the bit-exact
models. The first form of the change had corner levels of 8, and findings D3
to D5 were found on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - 150 kHz, noiseless, the carrier 15° from the loop at the first valid
       symbol: slot 0's theta stands 16.6° from the carrier modulo a quarter
       turn after 1,500 cycles, and half of the corrected components slice
       wrong. The slicer's decisions of the outer points go wrong beyond about
       10°, and the detector's mean crosses zero with a restoring slope there.
     - high
     - Symbols outside radius 92, which only the corner points reach, take
       the corner of their quadrant as the detector's levels (Gibli-CPR
       specification, Phase detector). Every expected output follows the
       model.
     - ``bench/false_lock_start``, ``bench/false_lock_edge``, the model's
       detector tests and the loop study from every carrier phase
   * - D2
     - The frequency hold keeps F at zero after a restart at 150 kHz: from
       carrier phases of 40°, 60° and 70° the loop settles about 18° off a
       quarter turn, where the old detector held a static error of 2.8°. With
       F held, the loop is of first order and the detector's mean must carry
       the offset, which it also does on its second rise beyond the dip near
       12°.
     - high
     - No design change: a held F away from the carrier's is a loop that
       cannot lock, and the restart's sequence with the hold releases it at
       a sync of s+8 or later. The specification (Phase detector) and the
       interface (Frequency hold) state the hazard and that the hold must be
       released for the loop to lock.
     - Documents only. The loop-only model with F held gives about 15° to
       19° from 37% of carrier phases, with weights of 8 and 12 alike
   * - D3
     - Received level 0.2 dB above nominal, noiseless, 12.5° start: the loop
       stays at -13.1°. 0.7 dB below nominal: -34°. The ring sorts the points
       only near the nominal level, and with a weight of 8 the mean cleared
       zero near 12.5° by 1.4.
     - medium
     - The weight is 12, which holds the mean positive from -0.5 dB to
       +1.5 dB. The specification (Number formats) and the interface state
       the level that the equalizer must deliver.
     - ``model/test_model.py``, mean at -0.5, 0 and +1.5 dB
   * - D4
     - Carrier at 1.8° against the 8-bit grid, error 12.0°: the mean is -2.12
       with a weight of 8, so the claim of a positive mean at every error
       held at one carrier phase only.
     - low
     - The weight of 12, and the claim restated for errors of 2° to 44° at
       every carrier phase.
     - ``model/test_model.py``, carrier phases of 0° to 42°
   * - D5
     - The gain near lock was stated to rise by about 3%. It rose by 2.1%
       with a weight of 8.
     - low
     - Restated for the weight of 12: 10%.
     - The specification, Phase detector
   * - D6
     - The restart cases had been cut from 22 changed symbols to 16 with no
       reason given. With corner points alone and ``kp_sel`` 1, the detector's
       gain is four times that of random 64QAM, and the hold cases relocked
       within 19 symbols or went unstable.
     - low
     - The restart and reenable cases run at the reset gains, and the 22
       symbols stand.
     - ``tests/gen_cases.py``, the restart cases
   * - D7
     - The specification still said that the tile's RTL had not changed since
       the freeze, and the change had no release of its own.
     - medium
     - The specification (RTL freeze) lists the changes since the freeze.
       The change is Release 1.6, and its layouts are new.
     - This document and the integration notes, Release notes
   * - D8
     - The bound of the restart's stale updates followed the old detector.
     - low
     - The interface (Loop restart) derives it from the bound of 1,536:
       491,520 units of F at ``ki`` 16, about 1.72 MHz.
     - The interface, Loop restart

Both reviews found the RTL equal to the model over all 65,536 inputs of the
detector, no sum or loop register that a 12-bit detector output can overflow,
no point that noise of 18 to 30 dB moves across the ring at the nominal
level, and no gain pair that settles off a quarter turn at 0 and 150 kHz.
The loop study now runs the same check at the weight of 12 (Gibli-CPR
specification, Loop performance). The reviews did not run synthesis or the
testbench on the netlists, which the sign-off runs of Release 1.6 cover.
