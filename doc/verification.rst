Verification
============

The model in ``model/`` defines every output bit in every cycle. Its case
generator, ``tests/gen_cases.py``, writes the stimulus and the expected
outputs of each testbench run into ``tests/cases/``, and the files there are
committed with it. The testbenches drive the stimulus, compare every output
port in every cycle with the expected values, valid or not, and print
``BENCH PASS`` as their last line when nothing differed. A run of the block
testbench plays the cases named in its ``+case`` argument one after another
(``+case=enable,reenable,drain_enable``), each from its own reset, so that the
33 block cases fit the sign-off command's limit of twelve runs. A name that
has no case files fails the run.

Case files
----------

Each case has two files of hexadecimal rows, read with ``$readmemh``:
``NAME.stim`` and ``NAME.exp``. Row 0 of both files holds the number of
cycles T of the case. Rows 1 to T hold one cycle each. The stimulus row of
cycle t is applied before rising edge t, and the expected row of cycle t holds
the outputs after edge t, sampled before edge t+1. Fields are packed from the
most significant bit in the order of the tables below, and each row is padded
with zeros on the left to a whole number of hex digits.

Block cases (``gibli_cpr``):

.. list-table::
   :header-rows: 1

   * - File
     - Fields, most significant first
     - Bits
   * - ``.stim``
     - ``rst_n``, ``eq_valid``, ``eq_xi``, ``eq_xq``, ``eq_yi``, ``eq_yq``,
       ``cfg_in_valid``, ``cfg_in_data``, ``sync_in``, ``cfg_id``
     - 526
   * - ``.exp``
     - check, ``err_valid``, ``err_xi``, ``err_xq``, ``err_yi``, ``err_yq``,
       ``dm_valid``, ``dm_xi``, ``dm_xq``, ``dm_yi``, ``dm_yq``,
       ``cfg_out_valid``, ``cfg_out_data``, ``sync_out``
     - 1037

Tile cases (``cpr_tile``, names starting with ``tile_``):

.. list-table::
   :header-rows: 1

   * - File
     - Fields, most significant first
     - Bits (N = 6, M = 3)
   * - ``.stim``
     - ``rst_n``, ``clk_en``, ``in_valid``, ``sym_xi``, ``sym_xq``,
       ``sym_yi``, ``sym_yq``, ``theta``, ``off_cos``, ``off_sin``,
       ``choice_cos``, ``choice_sin``
     - 131
   * - ``.exp``
     - check, ``pd_x``, ``pd_y``, ``distance``, ``err_xi``, ``err_xq``,
       ``err_yi``, ``err_yq``, ``dm_xi``, ``dm_xq``, ``dm_yi``, ``dm_yq``
     - 161

The check bit is 0 in rows whose outputs the reset has not yet defined; those
rows are not compared. Scan inputs are held at 0.

Every idle input carries data. In every block case, each row whose
``eq_valid`` is low, reset rows included, drives random symbols on ``eq_*``,
and each row whose ``cfg_in_valid`` is low drives a random non-zero byte on
``cfg_in_data``, both from a generator seeded with the case's name. The tile
cases drive random ``sym_*`` in every row. The generator also asserts in
every block case that ``err_*``, ``dm_*`` and ``cfg_out_data`` are zero
whenever their valid is low.

The block, tile, power and four-state benches take their row types, the case
loader and the enable packet from one package, ``tb/cpr_bench_pkg.sv``.

Idle inputs
~~~~~~~~~~~

A zero symbol gives zero phase error and the same distance at every test
angle, so a design that let an idle slot into a sum would pass a case whose
idle symbols are zero. Each fault below was planted in a scratch copy of the
RTL and played with the case files before the change (idle symbols zero in
the reset rows, ``search`` and ``sweep``) and after it. Every fault that
changes the design's behaviour fails at least one case with the new files.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases that fail, earlier files
     - Cases that fail, current files
   * - Phase detector cleared by reset only, not by an idle slot
     - ``tile_random``, ``tile_gating``, ``tile_reset``, ``config``,
       ``sync_edge``, ``enable``, ``reenable``, ``drain_enable``, ``gaps``
     - The same
   * - Distance cleared by reset only (the search adds the tiles'
       distances and relies on that clear)
     - The three tile cases, ``config``, ``enable``, ``reenable``, ``gaps``
     - The same
   * - Error rotator cleared by reset only
     - The three tile cases, ``config``, ``sync_edge``, ``enable``,
       ``reenable``, ``drain_enable``, ``gaps``, ``search``
     - The same
   * - Final rotator cleared by reset only
     - The three tile cases, ``config``, ``sync_edge``, ``enable``,
       ``reenable``, ``drain_enable``, ``gaps``
     - The same and ``search``
   * - Hold line clocked without its stage gates
     - None
     - None

The earlier files already caught the first four, because the tile cases, the
``gaps`` case and the disabled windows of the enable cases carried real data
in idle slots. Only the final rotator's fault hid behind the zero symbols of
``search``. The hold line carries no valid of its own, and every stage that
reads it takes it only when that stage is valid, so clocking it on idle
cycles changes no output. It is the same kind of fault as the datapath gate
mutant under Surviving mutants. Workload, reset, reset_edge, spacing, sweep,
locked, extremes and step have idle rows only in or next to reset, and pass
under every fault.

Frequency hold cases
~~~~~~~~~~~~~~~~~~~~

From Release 1.1 three block cases cover the frequency hold (``CTRL`` bit 1,
Gibli-CPR interface, Frequency hold). They play in one run of the block
testbench, ``+case=hold,hold_enable,hold_reset``, the twelfth, which Release
1.4 extends by ``restart_hold``. In each the
carrier is 300 kHz off, with no linewidth and an SNR of 30 dB, so the loop
integrates to F of about 85,900 (units of 2^-32 turn a slot) and every
derotated symbol shows whether F was held. Beside the outputs of every cycle,
the generator asserts the model's loop registers edge by edge. Below, c is
the commit edge of a hold and r that of its release.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Case
     - Cycles
     - Asserted
   * - ``hold``
     - 1,100
     - Holds committed at edges 402 and 702 and released at 562 and 902,
       the second pair in the same syncs as gain changes (``kp_sel`` 1 and
       ``ki_sel`` 3, then the reset gains). The update of edge c still adds
       a nonzero integral. F keeps its value from c+1 to r while more than
       half of those updates have a nonzero integral, and Φ advances by
       16·F + P at every edge from c+1 to r+1. The held F lies within 10%
       of the offset's (85,898 against 85,899 in the second hold), and the
       loop error stays within 10 degrees while held. The integrator runs
       again from edge r+1, starting at the held F. No corrected symbol
       slices wrong after lock.
   * - ``hold_enable``
     - 1,300
     - A hold committed under traffic at edge 302 is kept through a disable
       (362) and an enable (442). A hold written and committed while
       disabled (702) is kept through the enable at 762. A hold committed at
       944, while the disable committed at 942 drains, keeps F from edge 945,
       and the enable committed with it waits until 967. At each enable Φ
       and F are zero, F stays zero up to the release (562, 842 and 1,102)
       and integrates from the edge after it, and the symbol sampled three
       edges after the enable is accepted. F in the drain shows at no port,
       so only the generator sees that part.
   * - ``hold_reset``
     - 1,100
     - A reset of a held loop (``rst_n`` low from row 200) clears the active
       and the shadow hold at edge 202, and F integrates again although no
       sync follows for a hundred cycles. A sync in the first accepted cycle
       after the reset of a held loop (row 405) commits the shadow's reset
       value. A hold packet taken whole before a reset is lost. Of hold
       packets around the release of a reset, only the one whose header is
       the first accepted byte is taken, and a packet whose third byte meets
       the start of a reset is not. After each of these the hold stays clear
       and F moves at more than half of the edges.

Each case fails on the Release 1.0 RTL with the same testbench and case
files. The first difference of each:

.. list-table::
   :header-rows: 1

   * - Case
     - First difference
     - Differences
   * - ``hold``
     - ``cycle 449 err_xq[3]: got 0xff, expected 0x0``
     - 2,769
   * - ``hold_enable``
     - ``cycle 320 err_yi[4]: got 0x4, expected 0x3``
     - 50,547
   * - ``hold_reset``
     - ``cycle 113 err_yi[13]: got 0x3, expected 0x4``
     - 7,562

Faults planted in scratch copies of the Release 1.1 RTL fail these cases as
follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases that fail
   * - The loop reads the shadow hold at a commit edge, so the hold acts
       one update early
     - ``hold``, ``hold_enable``, ``hold_reset``
   * - The hold keeps F over the enable's clear
     - ``hold_enable``
   * - The shadow hold has no reset
     - ``hold_reset``
   * - The active hold has no reset
     - All three in four states, where the register starts unknown, and
       ``hold_reset`` in two states from a start of zeros (first difference
       at cycle 240)
   * - The active hold moved onto the gated clock of the loop
     - None

The last fault changes no output. The gated register misses only commits
made while the clocks are stopped, and an enable always commits ``CTRL``
again at its own commit edge, where the gate is already open.

The ``config`` case writes ``CTRL`` with 0xFFFE at row 340, which sets bit 1
together with the disable. The hold committed at edge 362 keeps F only in
updates that no accepted symbol's derotation uses, and the ``CTRL`` write
that enables again at edge 462 clears the bit, so the case's files are the
same as in Release 1.0. No other
case of Release 1.0 writes bit 1.

Loop restart cases
~~~~~~~~~~~~~~~~~~

From Release 1.4 eleven block cases cover the loop restart (``RESTART``,
Gibli-CPR interface, Loop restart). Sign-off's bench takes at most 12 runs,
which the Release 1.1 cases already fill, so each restart case joins the run
of the cases nearest to it: ``restart_reset`` the reset run,
``restart_sync_edge``, ``restart_packets``, ``restart_writes`` and
``restart_rewrite`` the configuration run, ``restart_enable``,
``restart_drain`` and ``restart_disabled`` the enable run, ``restart_gains``
the spacing run, ``restart`` the locked run and ``restart_hold`` the hold
run. Every case sends
corner points on a carrier 100 kHz off, starting at 25°, with the reset gains
(``kp_sel`` 2 and ``ki_sel`` 1) written again, so that the loop phase stands
well off a quarter turn and a cleared phase shows in every derotated symbol.
With corner points alone the detector's gain is four times that of random
64QAM (Gibli-CPR specification, Phase detector), which ``kp_sel`` 1 would
make unstable. The generator runs each case
again without each of its episodes. For a restart it asserts that every error
and every corrected symbol up to two before the first cleared one equal that
run, and that the 22 symbols from the first cleared one differ from it in
both error and corrected output. Every other episode must change no output in
any cycle. Below, s is the commit edge of a restart, and the first symbol
derotated with the cleared phase is the one sampled at edge s+3.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Case
     - Cycles
     - Asserted
   * - ``restart``
     - 330
     - The loop locked at 19.4° is restarted at edge 162, and the symbol of
       row 165 is the first derotated with the cleared phase. A sync in the
       next cycle and a later sync restart nothing, and the loop locks again.
   * - ``restart_enable``
     - 350
     - A restart and an enable in one sync while drained, and in one sync
       while a disable drains, where the enable is held. A restart written
       before the held enable acts stands for the next sync.
   * - ``restart_drain``
     - 330
     - A restart one edge before a disable, seen only by the last accepted
       symbol, a restart in the drain and a restart with a disable.
   * - ``restart_disabled``
     - 260
     - Restarts written in the drain and while the clocks are stopped, each
       consumed by a sync with the gate closed. The enable and the traffic
       after it equal the run without them.
   * - ``restart_hold``
     - 330
     - A restart with the hold set, and a hold and a restart in one sync. F
       stays zero until the release and then integrates.
   * - ``restart_gains``
     - 230
     - A gain change and a spacing change committed in the same sync as a
       restart.
   * - ``restart_writes``
     - 230
     - Two writes before one sync: 1 then 0 cancels, 0 then 1 restarts.
   * - ``restart_rewrite``
     - 280
     - With a restart armed, a write of 1 whose packet meets a sync restarts
       at that sync and again at the next, and a write of 0 beside a sync
       does not cancel the armed restart.
   * - ``restart_sync_edge``
     - 300
     - The fourth byte sampled at edge k with the sync at k (the restart
       waits for the next sync), at k+1 and at k+2.
   * - ``restart_reset``
     - 350
     - A reset that starts or ends inside a restart packet, a reset at the
       commit edge and at the edge after it, and a restart as the first
       packet after a reset.
   * - ``restart_packets``
     - 300
     - With ``cfg_id`` 2: a packet for another instance, data 0xFFFE and
       addresses 0x13, 0x43 and 0x83 restart nothing; a broadcast packet
       for another ID and data 0xFFFF restart.

The stack testbench's ``restart`` case (200 cycles) sends one broadcast
restart and one sync up the column of four instances. Instance n, counted
from the south, commits at edge k+2n+2 for a sync sampled by the first
instance at edge k, so the first cleared symbols are those of rows 125, 127,
129 and 131.

The stack's ``restart_split`` case (330 cycles) resets one instance between a
broadcast restart and its sync, so that the reset instance drops the sync.
Instance 1 is reset across the sync of row 120. Instance 0 restarts at edge
122, instance 1 loses its armed bit, and instances 2 and 3 keep theirs and
restart at the next sync (row 170), at edges 176 and 178. Instance 2 is then
reset across the sync of row 250, and a broadcast write of 0 follows its
reset. Instances 0 and 1 restart at edges 252 and 254, and instance 3 does not
restart. The generator asserts that the reset instance, and an instance that
the write of 0 disarms, equal the run without the restart packets in every
row. In scratch copies of the RTL, an armed bit that the reset leaves set
fails the case in instance 1, which then restarts at the next sync, and a
loop clear taken from the enable alone fails it in all four instances. With
it the stack testbench holds six cases of 2,320 cycles.

Ten of the eleven cases fail on the Release 1.1 RTL with the same testbench
and case files; ``restart_disabled`` passes there, because a restart
committed while the clocks are stopped changes no output. Faults planted in
scratch copies of the RTL and of the model fail these cases as follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases that fail
   * - The commit clears the armed bit ahead of a write at the same edge
     - ``restart_rewrite``, ``restart_sync_edge``
   * - The commit never clears the armed bit
     - ``restart``, ``restart_disabled``, ``restart_hold``,
       ``restart_sync_edge``
   * - The loop's clear takes the enable alone
     - every restart case but ``restart_disabled``, and the stack case in
       all four instances
   * - In the model: a restart one edge early, a clear of Φ or F alone, an
       armed bit without reset, any data bit restarting, a partial address
       decode, the instance ID or the broadcast bit ignored, a held enable
       clearing the armed bit, the hold blocking the clear, a restart that
       drops a symbol, reloads the drain, closes the gate, or clears the
       loop's summing registers or the search window
     - at least one case each

Some rules of the restart show at no port, so no case can check them. A
restart committed while the gate is closed leaves Φ and F as they are, and
the enable that follows clears them anyway. The armed bit on a gated clock
leaf gives the same outputs in every case, because every way out of the
stopped state clears or consumes it, so its clock leaf is checked on the
layout instead (Gibli-CPR floorplan, Loop restart). A restart that opened a
clock gate while disabled would show only in idle power. Restarts in the
drain, with a disable or with an enable have no effect at the ports by
design, and the generator alone sees that the model clears the loop there.
No case sends a sync at the release of a reset with a restart pending from
before it.

Surviving mutants
-----------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. With the seed of the sign-off tool, these survive the
testbenches and are each shown to change no output in any cycle, so no test
can catch them:

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Mutant
     - Why no output changes
   * - Tile, all
     - The enable of a datapath clock gate stuck at 1
     - The gate only stops idle registers. Clocked while idle, they load
       values that no output register takes without a valid.
   * - Block, all
     - A tile's root clock gate enable register stuck at 1
     - As above, for the whole tile.
   * - Block, all
     - The slicer's comparison with 0 moved to 1 in a distance
     - A component of exactly 0 lies 10 from both -10 and 10, so its
       squared error is 100 either way.
   * - Block, all
     - The saturation bound -128 of a candidate moved to -136
     - The values from -129 to -136 then wrap to 120 to 127. Both the wrapped
       and the saturated value have a clamped error of 31, so the distance is
       961 either way.
   * - Block, all
     - The same bound moved to -120 (bit 3 of the constant inverted)
     - The values from -121 to -128 then saturate to -128. Each lies at
       least 51 from the nearest level, -70, so its clamped error is 31 and
       the distance is 961 either way.
   * - Block, control
     - A tile's reset term inverted in a datapath gate enable
     - The gate is then open outside reset, and during reset the stage's
       valid is already low, so its registers hold values that no output
       takes.
   * - Block, control
     - A tile's root clock gate enable register stuck at 1
     - As for the tile.
   * - Tile, control
     - A stage gate enable stuck at 1, or its reset term inverted
     - As for the tile's datapath gate and the block's reset term.

The figures of the last runs: the tile caught 29 of 30 (all) in r10, r12 and
r13, and 18, 20 and 17 of 20 (control) in r10, r12 and r13, where the tool
proved different numbers of draws equivalent or set them aside and drew
others in their place. Every survivor was of a kind listed above. The block
caught 27 of 30 (all, one more proved equivalent by the tool) and 18 of 20
(control) in r11, r12 and r13, whose draw hit the same places as that of r09.

On the Release 1.1 RTL, with the twelve runs of its design file, the ECO's
sign-off (r14) caught 27 of 30 (all) and 18 of 20 (control). Two control draws fell on the active hold
register, its reset value and its value after a commit, and both were
caught. Every survivor was of a kind listed above. Coverage of the same
runs was 100% of the lines and of the branches.

From Release 1.4 the restart's sign-off draws its mutants from ``cpr_config``
and ``gibli_cpr`` alone, the two modules that the restart changes. Its draw
caught 28 of 30 (all, three more proved equivalent by the tool) and 20 of 20
(control, two more proved equivalent) in r25. One mutant fell in the restart's own
logic, the armed bit loaded at every edge (``write_restart`` stuck at 1 as
the condition of its load), and the ``restart`` case caught it. Three mutants
that had survived the restart cases are caught by two cases added for them.
Each case fails with that mutant's change made in a scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case, run
     - First difference with the mutant
   * - The byte count's stop at 5 stuck open, so the count wraps after
       eight bytes (two draws, the comparison and the condition of the
       increment)
     - ``long_runs``, configuration run
     - ``cycle 166 err_valid: got 0x0, expected 0x1``
   * - Bit 0 of a written spacing inverted
     - ``spacing_odd``, spacing run
     - ``cycle 117 dm_xi[0]: got 0x46, expected 0x47``

``long_runs`` (420 cycles) sends runs of 6, 7, 9, 12 and 20 bytes made of
disable packets with no idle cycle between them, and a run of which seven
bytes follow the end of a reset, each followed by a sync. The interface takes
none of them, so the block must stay enabled, while a count that wraps takes
the last packet of the 12- and 20-byte runs and of the run across the reset.
The sine table rounds a phase to steps of 64 units, so bit 0 of the spacing
moves a table entry only at the outer offset, and only for a spacing of 11
modulo 64. No earlier case used one. ``spacing_odd`` (300 cycles) sets 75,
whose outer offset of 225 rounds to step 4 where 222 rounds to step 3, under
traffic whose search picks the outer offsets in 94 rows, and the generator
asserts that 101 rows of ``dm_*`` differ from those of the same case at 74.

Two survivors change no output, so no test can catch them. The first is
``scan_in[26]`` stuck at 0 at the pin of tile 8. The tile's RTL leaves its
scan inputs unconnected and ties ``scan_out`` to zero, because the chains are
stitched in the layout. The second is the ``!enable`` term of the enable
commit stuck at 1. It looks as if the loop's clear then stayed asserted while
enabled, but the drain counter is reloaded at every enabled edge, so
``draining`` is high and masks the term in every enabled cycle except the
first after an enable's commit edge. The extra clear at the next edge
replaces an update of zero. The enable waited for a drain of 24 cycles with
no symbol accepted, which leaves the loop's detector, summing and
proportional registers at zero and the rounded integral at its rounding bias
alone, which the integral shift takes to zero. Printed in a scratch copy, the
update was zero in all 48 such cycles of the twelve runs. The tool's proof
cuts out instances, so the tiles' detector outputs are free there and the
drain need not leave the loop's registers at zero.

Release 1.6's record run (r31) left two survivors in the block outside the
clock gates of Release 1.5, neither in the detector's levels. One sets a
distance candidate's slicer constant to ``value >= 1`` in place of ``value >=
0``, which moves the level of a zero component from +1 to -1 and keeps its
squared error of 100, so no distance changes. The other holds the search's
``block_d2`` out of the reset's clear. The register then takes ``block_d1``,
which the reset clears at the same edge, so from the second edge of a reset
it holds zero, and the interface asks for resets of at least four cycles.
Both are cleared by this argument, not by a proof or a test.

Clock gates of Release 1.5
--------------------------

Release 1.5 changes only the tile's clock gates (Gibli-CPR specification,
Tile pipeline), and every output keeps its Release 1.4 value in every cycle,
so the cases, the model and the testbenches are those of Release 1.4 and
stand in for a proof of the patched RTL against Release 1.4's, which the
moved registers keep from closing. Faults of the new gates were run in a
scratch copy against the tile cases and the block runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - A row gate of the hold line's ring held open
     - All four tile cases
   * - A register without a clear moved back onto a gate that opens as a
       valid leaves
     - None, since the stale load that it takes is never read
   * - A change gate without its comparison, so that it opens at every load
     - None, since it loads the value that it holds
   * - A ring row gate without its write term
     - None, since a row is read only after a valid has written it
   * - The offsets' comparator without ``off_cos``
     - None. The block never changes ``off_cos`` without ``off_sin``, and the
       tile cases, which drive the tile's ports at random, change both
       together.

The last fault would pass a tile whose ``off_cos`` changes alone, which only
a tile driven on its own ports can see, and the locked cases do not hold
such a change. The ring's read multiplexer follows a pointer that runs with
the tile's clock, so with the tile enabled and no valids it still moves the
final rotation's products. The idle figure of 12.3% with every root gate held
open is that of Releases 1.0 to 1.4. Raising ``scan_en`` outside scan opens
the ring's row gates and changes the corrected outputs, so it must stay low
in functional operation (Gibli-CPR interface).

Phase detector of Release 1.6
-----------------------------

Release 1.6 gives the phase detector its corner levels (Gibli-CPR
specification, Phase detector). Every expected output follows the patched
model, and the locked stimulus of ``workload`` and ``tile_random`` is
unchanged. The model's tests check the detector against the specification's
rule over every 8-bit symbol, its bound of 1,536, and that its mean over the
noiseless constellation restores toward the nearest quarter turn at every
error of ±2° to ±44° in steps of 1°, at carrier phases of 0° to 42° in steps
of 3° against the 8-bit grid, and at received levels of -0.5, 0 and +1.5 dB.
Of those 1,290 points at each level, the detector of Release 1.5 fails 305,
229 and 145, and the corner levels with a weight of 8 fail one at the nominal
level.

Two block cases, played in the locked run, check the lock from a phase at
which the detector of Release 1.5 settles elsewhere. Both are noiseless, and
their generator asserts that the loop locks within 0.5° of a quarter turn in
no more than the 1,000 cycles that Loop performance gives, and that every
corrected component from then on slices to its point after the best quarter
turn.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Case
     - Cycles
     - Traffic and result
   * - ``false_lock_start``
     - 1,600
     - 150 kHz with the carrier 15° from the loop at the first valid symbol.
       Locked after 450 cycles, and 72,320 components sliced right after it
   * - ``false_lock_edge``
     - 1,000
     - +575 kHz, the edge of the lock range, from zero phase, with a symbol
       sequence on which the loop of Release 1.5 settles at -16.4°. Locked
       after 293 cycles, and 43,968 components sliced right after it

With the model of Release 1.5 the generator stops on both, the loop standing
16.0° and 16.2° from a quarter turn at the last row. The Release 1.5 RTL with
the same testbench and case files fails both, with 187,115 and 112,098
differences reported.

Project checks
--------------

Seven checks of the RTL, netlists and layouts are made by the project beside
sign-off, and the flat timing, Liberty and floorplan checks below. Each is a make target that runs on the flow's outputs under
``build/``, prints its figures as ``FIGURE name value`` lines and ends with a
line that starts with ``PASS`` or ``FAIL``. It exits non-zero on a miss, and
also when an input is missing or cannot be parsed, or when a simulation does
not reach its end within 30 minutes. ``make -k own-checks`` runs the first
four, also past a failure, and ``make signoff`` runs every one.

For Release 1.6, ``make BASE=low_power low-power-checks`` runs them on the
routed levels with their spares in ``build/low_power``, with the model's
tests, the currency of the cases and of the stack cases, the stack
testbench, the control assertions, the spare check and the proof of both
routed netlists against the RTL. The targets of Releases 1.1 to 1.3 below
apply their patches to the Release 1.0 sources and run at commit c3093e7.

From Release 1.1, ``make eco-checks`` runs the same checks on the ECO'd
block, with the unchanged tile, and runs the model's tests, the currency of
the cases, the stack testbench and the control assertions in the patched
copy of the sources. Its scan check takes the chain lengths from the ECO
stage's log, where one chain of the top holds 778 flops. ``make
eco-equivalence`` proves the ECO'd block's routed netlist against the
patched RTL. ``make signoff`` runs both after the three sign-off runs.

From Release 1.2, ``make GRADE=16gbd grade-checks`` runs the same layout
checks on the 16.0 GBd grade's routed tile and block in ``build/16gbd``, and
the ECO's RTL checks, since the grade's block is the Release 1.1 RTL. The
power simulation runs the block testbench at 1.0 ns, and the flat timing,
Liberty and hand-off checks read the grade's constraints. ``make signoff``
runs them last, after the grade's two sign-off runs. The grade's
configurations take design files that ``make GRADE=16gbd grade-designs``
writes from the 15.0 GBd ones with the clock at 1.0 ns
(``scripts/grade_design.py``), because sign-off runs the benches and the power
workload at the design file's period. Their benches are otherwise those of
the tile and of the ECO'd block, so CI runs only their lock and design checks
and the early checks of both grade levels.

From Release 1.3, ``make BASE=spare spare-checks`` runs the same layout checks
on the spare base's routed tile and block in ``build/spare``, the ECO's RTL
checks, the spare check below and the proof of both routed netlists against
the RTL of their starts (``spare-equivalence``). Its scan check takes the
chain lengths of the starts, since the spares stand off the chains. Its
configurations take the design files of the 1.0 tile and the ECO'd block, so
CI runs their lock and design checks and the early checks of both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Limit
   * - ``scan-check``
     - Every scan chain of the tile and of the block shifts a pattern
       intact, with the length that the placement stitched
     - 1,000 flops a chain
   * - ``xprop-check``
     - No output of the block is unknown after a reset from an unknown
       state, and the tiles restart after a reset while disabled
     - No unknown bit
   * - ``idle-power``
     - Standard-cell power with the subcarrier disabled against full load
     - 15%
   * - ``slvt-check``
     - SLVT cells against all logic cells, per level and overall
     - 25%
   * - ``stack-check``
     - Four instances in a column, each against its own model
     - No difference
   * - ``control-checks``
     - The block testbench on the RTL with assertions bound into the top's
       control
     - No failed assertion
   * - ``handoff-check``
     - Port slack of the standalone hand-off constraints against sign-off
     - 1 ps
   * - ``spare-check`` (``BASE=spare``)
     - Spares of each kind against the plan, the distance from every logic
       cell to the nearest spare of each kind against its master's reach,
       every spare input tied by its own module's tie cell, no spare output
       connected, and the largest distance from a spare flop to a logic flop
     - The plan's counts and reach (Floorplan, Spare cells)

The spare check fails on a layout with a spare output connected, an input
left open or driven by logic, a kind missing or a logic cell beyond its reach,
and cannot run on a master without a reach or a missing file
(``tests/spare_check``, in CI).

The checks read the placed layouts by default, and the routed ones with
``LAYOUT_STAGE=final``, which ``make signoff`` gives them. The make variables
below point them at other files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``TILE_NETLIST``, ``BLOCK_NETLIST``
     - ``build/LEVEL/place.v``, written from the placed database
     - ``scan-check``, ``idle-power``
   * - ``TILE_CHAIN_LOG``, ``BLOCK_CHAIN_LOG``
     - ``build/LEVEL/place.log``
     - ``scan-check``
   * - ``XPROP_TILE_NETLIST``, ``XPROP_BLOCK_NETLIST``
     - ``build/LEVEL/synth.v``
     - ``xprop-check``
   * - ``TILE_DEF``, ``BLOCK_DEF``
     - ``build/LEVEL/place.def``
     - ``idle-power``, ``slvt-check``
   * - ``TILE_SPEF``, ``BLOCK_SPEF``
     - empty, for parasitics estimated from the placement
     - ``idle-power``

The netlists are simulated with the kit's cell models and without timing.
The kit models RVT cells alone, so the LVT and SLVT cells of a netlist are
mapped to their RVT twins, which have the same function.

Scan shift
~~~~~~~~~~

Each level is simulated from an unknown state with ``scan_en`` high and the
clock at the shift period of 10 ns. The functional inputs float, so a
shift that depended on them would show. The block runs with the netlist of
its tiles, and its chains are numbered as in Gibli-CPR interface, Block ports.
Each chain receives 1,064 random bits followed by their complement
(``tests/scan/``).

Every scan flop of the kit has an inverting output, and the placement joins
each QN to the next scan input. A chain of L flops therefore puts out the
bit shifted in at edge n after edge n + L - 1, inverted when L is odd. The
check takes L from the chain lengths in the placement log of each level and
requires every output bit from edge L on to follow this rule, with no
unknown bit. It also requires that the chains of a level hold exactly the
scan flops that the log counts, and that no chain is longer than 1,000
flops. A chain that differs is reported with the length and polarity
that it shows, if any (``scripts/scan_check.py``).

Four-state reset
~~~~~~~~~~~~~~~~

The testbench ``tests/xprop/gibli_cpr_xprop_tb.sv`` runs on the block RTL and
on the synthesized netlists of the block and its tile, in four states from
an unknown start. All inputs other than the symbols are held at known idle
values, and the clock period is 1.0667 ns. The run has three parts:

#. ``rst_n`` low for four cycles, then 60 cycles of random symbols with a
   random ``eq_valid``, then 30 idle cycles.
#. A broadcast write of ``CTRL`` that clears the enable and a frame sync,
   followed by 60 cycles of symbols with ``eq_valid`` high. The tile clocks
   stop in this time, and ``err_valid`` and ``dm_valid`` must stay low from
   20 cycles after the sync.
#. A reset of four cycles while disabled, the case of design review finding
   R1, then 40 cycles of symbols. The reset restores the enable, so valid
   errors and corrected symbols must leave the block again, and some error
   must be nonzero, which only a tile whose clock gate has reopened can give.

Every output, control and data alike, is judged in every cycle from the
second edge after ``rst_n`` is first sampled low to the end of the run, and
none may hold an unknown bit (``scripts/xprop_check.py``).

Idle power
~~~~~~~~~~

The testbench ``tests/power/gibli_cpr_power_tb.sv`` drives the placed
netlists of the block and its tiles with the workload case twice. The first
run applies the case as it stands. The second adds a broadcast write that
clears the enable at row 600 and a frame sync at row 620, while ``eq_valid``
and the symbols keep arriving as in the case. Both runs dump the activity of
the nets of the block and of each tile for the 256 cycles from row 1,000,
well after the pipelines have drained. In that window the first run must
match the case's expected outputs with ``dm_valid`` high throughout, and the
second must show no valid output.

Power is reported at the TT corner, with the functional constraints and
with parasitics estimated from the placement, or read from the extracted
SPEF where one is given (``scripts/power.tcl``). The tile's layout is
analysed once for each of the 16 tiles with that tile's own activity, and
the top once with its own. The block's standard-cell power is
the sum of the 16 tiles and of the top without its Macro group. Each
analysis must read activity from the dump for at least 99% of its connected
pins. The switching of nets driven by input ports is not counted in either
run. The idle figure must be at most 15% of the full load
(``scripts/idle_power.py``).

SLVT share
~~~~~~~~~~

The cells of each level are counted from the components of its DEF, with
taps, fillers and decaps left out, and the SLVT cells are those whose name
ends in ``_SL``. The share is reported for the tile, for the top alone and
for the whole block with each of the 16 tiles counted, and each must be at
most 25% (``scripts/slvt_check.py``).

Results
~~~~~~~

On the routed layouts of commit a939d43 (run r13, ``make signoff`` on a
fresh clone), every check passes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``scan-check``
     - tile 3 chains, 1,977 flops, longest 659; block 52 chains, 34,736
       flops, longest 776; no chain broken
   * - ``xprop-check``
     - 204 cycles judged in the RTL and in the netlist, none with an unknown
       output; 34 cycles of nonzero errors after the reset while disabled
   * - ``idle-power``
     - 182.39 mW at full load (top 16.21, tiles 166.18), 2.80 mW idle, 1.5%
   * - ``slvt-check``
     - no SLVT cell among 16,449 tile, 24,292 top and 287,476 cells in all
   * - ``stack-check``
     - 4 cases, 1,790 cycles, no difference at any instance
   * - ``control-checks``
     - 11 runs, no failed assertion, the checker bound once in each
   * - ``handoff-check``
     - 12 standalone files; 20 comparisons, 292 tile and 1,665 block ports
       each, worst difference 0.001 ps

The idle figure was 2.70 mW in r11 and r12. With the workload case files of
those runs on the same netlists it was 2.70 mW (top 0.80) again, against
2.80 mW (top 0.89) with the current files, so the change comes from the
random symbols that the case's reset rows now carry. Where in the top the
extra 0.1 mW switches was not traced.

The figures below come from ``make -k own-checks`` on the tile and the block
as placed by the flow, with the block's four top chains, and on the
synthesized netlists of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Result
   * - ``scan-check``, tile
     - 3 chains, 1,977 flops, longest 659
     - Pass
   * - ``scan-check``, block
     - 52 chains, 34,734 flops, longest 776
     - Pass
   * - ``xprop-check``
     - 204 cycles judged in each view, none unknown, 34 nonzero errors
       after the reset while disabled
     - Pass
   * - ``idle-power``
     - 164.19 mW at full load (top 15.53, tiles 148.66), 1.03 mW idle
       (top 0.20, tiles 0.84)
     - Pass, 0.6%
   * - ``slvt-check``
     - No SLVT cell among 15,663 tile, 24,865 top and 275,473 block cells
     - Pass

Note that the limit of 15% does not catch a tile root gate that never
closes. With that gate held open in every tile the idle figure was 12.3%,
because the stage gates still stop the clocks of the pipeline. With every
clock gate of the tiles held open it was 89.2%.

Liberty views
~~~~~~~~~~~~~

``make liberty-check`` compares the port timing of the Liberty views in
``build/handoff/`` with the same quantities timed on each level's routed
netlist and SPEF from the hand-off, at SS, TT and FF. The netlist is timed in
a session of its own for each corner, with the kit's cells at that corner,
the tile's Liberty view of the same corner inside the block, and the level's
functional constraints with their driving cells and loads. ``scan_en`` is
left free, as it is when the views are written. The port budgets are
replaced by zero delays against the clock, so that every quantity counts from
the clock port (``scripts/liberty_check.tcl``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Netlist
     - Liberty arcs to ``core_clk``
   * - Input setup
     - Largest delay from the input to a register plus its setup time, less
       the early clock latency of that register
     - ``setup_rising``
   * - Input hold
     - Late clock latency of a register plus its hold time, less the
       smallest delay from the input to it
     - ``hold_rising``
   * - Clock to output
     - Latest and earliest arrival at the output
     - ``rising_edge``, the largest and the smallest

Each quantity is taken for a rising and a falling port. Clock latencies and
arrivals count from the clock's arrival at its port, so the delay of the
clock's driving cell is in neither side. The setup and hold constraints keep
the derates of the constraints, because a top does not derate a check arc.
The delays are timed without derates, because the views' delay arcs are
written without them and a top applies its own to them as to any cell.

The Liberty tables are read at the clock and data slews that the driving
cells give at the ports of the netlist, and at the constraint's load plus the
pin's own capacitance, interpolated linearly between the table's indices as a
timer does (``scripts/liberty_check.py``). Every quantity must agree within
10 ps, and a quantity that only one side has is a miss. The worst absolute
difference of each level and corner is printed as
``FIGURE liberty_error_ps_LEVEL_CORNER``. The make variable ``LIBERTY_VIEWS``
names another folder of views to check against the same netlists.

The figures below are from the routed databases of run r11, whose SHA-256
begins with ``a1d8928f`` (tile) and ``2fbfe914`` (block).

.. list-table::
   :header-rows: 1

   * - Level
     - Quantities a corner
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Tile
     - 1,172
     - 0.49
     - 0.37
     - 0.24
   * - Block
     - 6,668
     - 0.88
     - 0.80
     - 0.64

The largest differences are in clock-to-output delays, except at the block's
FF corner, where an input setup leads. With one setup arc of the block's TT
view raised by 20 ps the block's TT figure was 20.72 ps and the check failed.

Note that each view is compared with the timer that wrote it, so an error
that both share, in the extraction or in the kit's cell Liberty, is not seen
here. Inside the block the tiles count by their own views, which the tile's
rows cover.

Flat timing
~~~~~~~~~~~

``make flat-check`` times the routed block flat at SS and FF, with every
tile's routed netlist and SPEF under its instance, so that the clock is seen
down to every flip-flop of both levels (``flow/gibli_cpr/flat.tcl``). It
holds the largest clock insertion delay at SS to 600 ps, the skew over all
registers to 100 ps at each corner and the setup and hold slack to zero or
more (``scripts/flat_check.py``). It also reports, at each run and for every
release, the worst setup and hold slack of the paths between the levels:
from the top's registers and inputs into the tiles' registers, and from the
tiles' registers to the top's registers and outputs. Each must be zero or
more, and the worst path of each group is written to
``reports/flat_CORNER.cross.rpt``. The groups include the scan paths, whose
scan input the timer checks although ``scan_en`` is held low, so the worst
setup path of both groups at SS is a scan path. The check fails on a report
whose skew was raised to 127 ps or whose tile-to-top hold was set to
-1.5 ps, and when a report lacks a line (``tests/flat_check``, in CI).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest (ps)
     - Skew over 34,736 registers (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - SS
     - 489.1
     - 33.6
     - +29.3
     - +17.7
   * - FF
     - 291.8
     - 23.0
     - +300.5
     - +3.1

The figures come from the routed block of commit f347e06 (run r11's
layout). Hold at FF is 3.1 ps flat against 5.1 ps in the block's own
sign-off run, so little margin is left for the top's integration.

The paths between the levels, from the same layout (run r20):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Top to tile
     - +146.3
     - +6.3
   * - Tile to top
     - +121.3
     - +24.4

Stack testbench
~~~~~~~~~~~~~~~

``make stack-check`` simulates four ``gibli_cpr`` instances connected as the
chip connects them (Gibli-CPR integration notes, Stacking). They share
``core_clk``, the north configuration and sync ports of each drive the south
ports of the next, and ``cfg_id`` is strapped 0 to 3. Each instance has its
own ``rst_n`` and symbols, and its own model, fed from the north ports of the
model below. Every output of every instance is compared in every cycle.
``tests/stack/gen_stack_cases.py`` writes the cases into ``tests/stack/cases``
from the models and fails when an outcome that a case is built on does not
hold. Each stimulus row holds the south ports of instance 0 and a lane of
``rst_n``, ``eq_valid`` and ``eq_*`` for each instance, and each expected
row the 1,037-bit output row of every instance. Idle symbols and bytes are
random, as in the block cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - What it holds
   * - ``packets``
     - 420
     - Gain and spacing packets to each ID, each followed by a sync, a sync
       sampled with a packet's fourth byte, and broadcast packets. The active
       registers of instance k change at the sync edge plus 2 + 2k. A
       broadcast disable drops ``err_valid`` at edges 210, 212, 214 and 216,
       and the broadcast enable brings ``dm_valid`` back at 271, 273, 275
       and 277.
   * - ``disable``
     - 330
     - Instance 2 disabled and enabled again under traffic, with writes to
       it while disabled. Instances 0, 1 and 3 equal a run without those
       packets in every row.
   * - ``rate``
     - 560
     - Subcarriers on: three, two, one, none, then all four, each setting
       sent as four packets and one sync. Every accepted symbol leaves its
       instance, and an instance that is off is quiet.
   * - ``reset``
     - 480
     - Instance 2 reset alone under traffic, with the others unchanged.
       Instance 1 reset while a sync and packets pass, with packets whose
       fourth byte falls at each edge around the start of the reset, whose
       first byte falls at each edge around its end, and one that starts in
       the first cycle after it.

The bench fails on a changed expected row, a short or malformed file and a
missing case. In scratch copies of the RTL, a north pass-through one cycle
late failed all four cases, an ID compare on bit 0 alone failed all but
``reset``, north registers or ``sync_out`` not cleared in reset failed
``reset`` through the packets and syncs that reach the instances above, and
north data not zeroed when idle failed all four. The run takes about 5 s
(1,790 cycles).

The bench is outside sign-off, which requires the design to stand once in
its testbench, so mutants, coverage and netlist runs do not cover it.

Control assertion
~~~~~~~~~~~~~~~~~

While an enable waits for the end of a drain, the tiles' clocks must keep
running, but no port shows whether they do. ``make control-checks`` runs the
block testbench on the RTL, once for each sign-off run of it, with
``GIBLI_CPR_CONTROL_CHECKS`` defined. The bench then binds a checker into
``cpr_control`` that asserts that the tiles' clock enable register is set on
every edge where an enable is held (requested but not yet active) and on the
edge after it. A failed assertion counts toward ``BENCH FAIL``, and the bench
also fails unless the checker was bound exactly once. The ``drain_enable``
case holds 24 enables over 322 cycles, and ``enable`` one over 10.

Sign-off builds the testbench without the define, because it refuses a bench
that binds into the design. With the clock enable dropped for the last three
drain cycles while an enable is held, in a scratch copy of
``rtl/cpr_control.sv``, the bench's port checks passed and the assertion
failed 72 times.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints under ``constraints/`` take their port budgets from the
port budget script of the sign-off command, which measures the routed tree. ``make handoff``
writes them as standalone SDC, one file for each level, mode and corner
(``build/handoff/LEVEL_MODE_CORNER.sdc``), in an OpenROAD session for each
that reads the routed DEF, extracts it as sign-off does and writes the
constraints after reading them (``flow/common/handoff_sdc.tcl``). Each file
names the register nearest the mean clock arrival at its corner as the
reference pin of the port delays. That register differs between corners, so
one file cannot serve every corner.

``make handoff-check`` reads each file back in a session that refuses every
``source`` command, on sign-off's own database and parasitics, and lists the
worst slack of every timing end with its start (``scripts/port_slack.tcl``).
``scripts/handoff_slack_check.py`` fails if a file holds ``source``, a path
of the sign-off command or a call of its budget procedures, or no port delay, and
otherwise compares the slack of every port with sign-off's list, setup at SS
and hold at FF, in both modes of both levels. An output counts by its own end, an input by the worst end
whose worst path it starts. A port that has a slack on one side only, or a
difference above 1 ps, fails it. With one output budget of the tile raised by
5 ps in a copy, the check failed at ``err_xi[7]`` by -5.00 ps.

Abutment
~~~~~~~~

The floorplan check (Gibli-CPR floorplan, Floorplan check) stacks the
block's LEF on itself at its height. Every south configuration and sync pin
must meet its north pin on the same layer with the same x span, and every
M9 strap of VDD and VSS on the north edge must meet one of the same net on
the south edge, with no strap of the other net across the seam. A missing
LEF, pin or edge shape fails it. With ``cfg_out_data[3]`` moved one M5 track,
with one VSS strap's north end moved 0.08 µm, and with ``sync_out`` deleted,
it failed.


Checks of every landing
-----------------------

``make ci`` is the test command of every landing, and ``.ci/run`` calls it
after installing what the checks need: NumPy and pytest by pip, or from the
distribution where the system's Python refuses pip, KLayout's Python module
and ``patch``. Each step runs even if an earlier one failed, and the run ends
with a line ``N passed, N failed``. It holds a lock outside the tree and
refuses a second run in the same tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Steps
   * - Model and cases
     - The model's tests, the currency of the testbench cases and of the
       stack testbench's cases, and the tests of the flat and spare checks
       and of the layer comparison on bad inputs
   * - Simulations of the RTL
     - The stack testbench and the control assertions
   * - Synthesis and layout
     - Synthesis and the tile through placement with the constraint and
       supply checks, the equivalence of both netlists with the RTL,
       ``signoff run --early`` at both levels, and the floorplan check with
       the abutment of the block's LEF
   * - Function at both levels
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the
       configurations ``cpr_tile`` and ``gibli_cpr``, which take the same
       design files as Release 1.6's, and ``signoff run --only lock,design``
       on Release 1.6's two configurations
   * - Release 1.6's layout
     - ``signoff run --early`` on its new tile after the first placement and
       on its block's netlist

The flows of the earlier releases build at commit c3093e7 and are left out.
CI was timed on an idle machine for Release 1.6: ``.ci/run`` on a fresh clone
of 88e84a8 with an empty ``HOME`` and a bare ``PATH`` gave 14 passed, 0
failed, in 6 minutes 51 seconds, the installs included. The block's function
checks took 408 s of it, most of them its mutants, and Release 1.6's early
checks 182 s.

The mutant check that lost its proof file in an earlier loaded CI run
(f60e247) was traced to two CI runs in one tree, most likely a tree cloned
again while a run in it still ran (r20). Sign-off keeps its files in its own
folder, and its lock is the file in that folder, so a folder deleted and made
again lets a second run in. ``scripts/ci.sh`` now holds a lock outside the
tree and refuses a second run.
