Gibli-CPR interface
===================

This document gives what is seen at the ports of the block ``gibli_cpr`` and
of its tile ``cpr_tile``, fully enough to verify the design from. Edges are
rising edges of ``core_clk``. A signal is sampled at an edge when the register
behind its port captures it there, and an output changes after the edge of
the register that drives it.

Block ports
-----------


.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - Clock, 937.5 MHz (1.0 GHz in the 16.0 GBd grade)
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset, active low
   * - ``eq_valid``
     - in
     - 1
     - west
     - Symbols valid
   * - ``eq_xi``, ``eq_xq``, ``eq_yi``, ``eq_yq``
     - in
     - 128 each
     - west
     - Symbols; slot s in bits 8s+7 to 8s
   * - ``err_valid``
     - out
     - 1
     - west
     - Errors valid
   * - ``err_xi``, ``err_xq``, ``err_yi``, ``err_yq``
     - out
     - 128 each
     - west
     - Decision errors
   * - ``dm_valid``
     - out
     - 1
     - east
     - Corrected symbols valid
   * - ``dm_xi``, ``dm_xq``, ``dm_yi``, ``dm_yq``
     - out
     - 128 each
     - east
     - Corrected symbols
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 8
     - south
     - Configuration stream in
   * - ``sync_in``
     - in
     - 1
     - south
     - Frame sync in
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 8
     - north
     - Configuration stream to the next instance
   * - ``sync_out``
     - out
     - 1
     - north
     - Frame sync to the next instance
   * - ``cfg_id``
     - in
     - 2
     - west
     - Instance ID, a static strap
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52 each
     - west
     - Scan chains: tile t chain c is chain 3t+c, the top's are 48 to 51

The equalizer delivers its symbols at the constellation's nominal level,
within -0.5 dB and +1.5 dB of it (Gibli-CPR specification, Number formats).
Outside that range the loop can settle away from a quarter turn.


Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Symbol on ``eq_*`` with ``eq_valid`` high, sampled
     - n
   * - Its decision error on ``err_*`` with ``err_valid`` high
     - after n+5, captured by the equalizer at n+6
   * - Its corrected symbol on ``dm_*`` with ``dm_valid`` high
     - after n+16
   * - Configuration byte or frame sync on the south ports, sampled
     - k
   * - The same byte or sync on the north ports
     - after k+1, captured by the next instance at k+2
   * - A frame sync's commit of the shadow registers
     - k+2

The error return therefore takes 6 cycles against the equalizer's limit of 9.
Every output is driven by a register. Data outputs are zero whenever their
valid is low, and the block sustains 16 symbols per polarization in every
cycle, with no backpressure.

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
four cycles. The block clears its registers at the second edge after
``rst_n`` is first sampled low, and from that edge on every output is zero
and every symbol in flight is lost. A symbol is accepted only if ``rst_n`` was
sampled high at the edge before its own. So the symbol sampled at the edge
that first sees ``rst_n`` high is dropped, and the one after it is the first
that is accepted. The same rule holds for configuration bytes and the frame
sync, so a transfer on any port is either taken whole or dropped whole. During
reset every clock gate of the block is open.

A reset restores the configuration registers of the table below, clears the
loop phase and frequency, and empties the search window. It drops a packet
that is in progress. A run of valid bytes that is still going on when the
reset ends counts as too long, so none of it is taken, and the next packet is
framed after the run's idle cycle. The configuration outputs on the north edge
are zero while the block is in reset, and a byte or sync that is dropped at
the end of reset is not passed on.

Enable and disable
------------------

The subcarrier enable (``CTRL`` bit 0) takes effect at a frame sync, at the
commit edge s.

* Disable: symbols sampled up to edge s+2 are accepted and leave normally,
  later ones are dropped, and every output is zero from edge s+19 on. Once
  the pipelines have drained the block stops the clocks of its tiles and of
  its datapath 24 cycles after s.
* Enable: the loop phase and frequency are cleared at edge s, the clocks
  start, and the first symbol accepted is the one sampled at edge s+3. That
  symbol and every later one are derotated with the cleared phase, so the
  outputs from then on equal those of a block that has just left reset with
  the same configuration and sees the same symbols.
* Enable during a drain: an enable that commits while a disable is still
  draining (edges d+1 to d+24 after a disable committed at edge d) is held.
  It takes effect at edge d+25, when the drain has ended, exactly as an enable
  committed at that edge, and the clocks do not stop in between. A disable
  that commits at any edge up to d+25 cancels a held enable, so nothing is
  accepted and the clocks stop.

While disabled, the configuration stream and the frame sync still pass
through, packets are still decoded and committed, and ``eq_*`` is ignored. A
sync that writes the enable it already has changes nothing.

Configuration
-------------

Instances are chained from south to north. Each instance registers the
stream twice and passes it on, whether or not a packet is addressed to it. A
packet is exactly four consecutive valid bytes, followed by an idle cycle:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: bit 7 broadcast, bits 1 to 0 instance ID, bits 6 to 2 ignored
   * - 1
     - Register address
   * - 2
     - Data bits 15 to 8
   * - 3
     - Data bits 7 to 0

The byte count clears on every idle cycle. A packet is taken at the idle
cycle after its fourth byte if its broadcast bit is set or its instance ID
equals ``cfg_id``. Fragments of one to three bytes, runs of five or more bytes
and unknown addresses change nothing, and the next packet is framed afresh
after the next idle cycle. Writes land in shadow registers.

A frame sync sampled at edge j commits the shadow registers at edge j+2. A
packet whose fourth byte is sampled at edge k reaches the shadow registers at
edge k+2, so it takes effect at the first frame sync sampled at edge k+1 (its
idle cycle) or later. A sync sampled at edge k or earlier cannot know that the
packet is complete, because a fifth byte would make the run too long, so it
commits the values from before the packet.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
     - Reset
   * - 0x00
     - ``CTRL``
     - bit 0: subcarrier enable; bit 1: ``freq_hold``, frequency hold (from
       Release 1.1)
     - bit 0: 1, bit 1: 0
   * - 0x01
     - ``LOOP_GAIN``
     - bits 1 to 0: ``kp_sel``; bits 10 to 8: ``ki_sel``
     - ``kp_sel`` 2, ``ki_sel`` 1
   * - 0x02
     - ``SEARCH_SPACING``
     - bits 11 to 0: Δ in units of 2^-16 turn
     - 128
   * - 0x03
     - ``RESTART``
     - bit 0: loop restart (from Release 1.4)
     - 0

Unlisted bits and the header's bits 6 to 2 are ignored, and firmware must
write unlisted data bits as zero, because a later release can give them a
meaning. At every frame sync
the shadow registers are copied to the active ones, whether or not they
changed. ``RESTART`` has no active register (Loop restart). The
proportional shift is ``kp = 4 + kp_sel`` (4 to 7) and the integral shift
``ki = 15 + ki_sel`` (15 to 22), so the reset values give kp = 6 and ki = 16.

Frequency hold
~~~~~~~~~~~~~~

From Release 1.1, ``CTRL`` bit 1 (``freq_hold``) holds the loop's integrator.
Release 1.0 ignores the bit. Like the enable it is written into a shadow
register and copied to the active one at a frame sync. A hold committed at
edge c acts on the loop update from edge c+1, exactly as a gain change does,
and a release committed at edge c lets the integrator run again from edge
c+1, starting from the held F. The update of edge c itself uses the value
that was active before it. While the hold is active the loop frequency F
keeps its value and the loop phase advances by 16·F + P in every cycle
(Gibli-CPR specification, Loop).

An enable commit clears Φ and F whether or not the hold is set, so a hold
that is kept through an enable keeps F at zero until it is released. A reset
clears the hold in both its shadow and its active register, together with
Φ and F. Because ``CTRL`` holds both bits, every write of ``CTRL`` sets the
enable and the hold together, so a packet that only changes one of them must
carry the present value of the other.

Firmware written for Release 1.0 that sets ``CTRL`` bit 1, which Release 1.0
ignored, holds the integrator from Release 1.1. Written with an enable, it
keeps F at zero, so a loop that must pull in a frequency offset never locks.
Such firmware must clear the bit.

While the hold keeps F away from the carrier's frequency, only the
proportional path follows the carrier, so the loop settles with a static
error and, from some carrier phases, away from a quarter turn (at 150 kHz
with F at zero, about 15° to 19° from it). The hold must be released for the
loop to lock (Gibli-CPR specification, Phase detector).

Loop restart
~~~~~~~~~~~~

From Release 1.4 a write of 1 to ``RESTART`` bit 0 restarts the loop at the
next frame sync while the symbols keep flowing. Firmware uses it when the loop
has lost lock (a burst of cycle slips after a large frequency step), in place of a disable and an enable, which drop symbols and stop the
clocks. Releases before 1.4 ignore address 0x03 as an unknown address, so
firmware may write it to any release and gets no restart before 1.4. Only the
15.0 GBd block of Release 1.4 has the register. The 16.0 GBd grade keeps its
Release 1.2 layout and ignores the address. The configuration stream cannot
be read back, so firmware cannot see whether a part restarted, and must choose
between a restart and a disable followed by an enable from the release that
it knows the part to be.

Firmware written for an earlier release that wrote 0x03 with bit 0 set, which
those releases ignored, restarts the loop at every sync that commits such a
write from Release 1.4 on. Such firmware must not write the address.

The write lands in a shadow bit like every other register, but ``RESTART``
has no active register. The frame sync that commits at edge s reads the shadow
bit, restarts the loop if it is set and clears it, so one write gives at
most one restart. A write that a reset clears, or that a sync commits while
the loop's clocks are stopped, gives none. The restart clears Φ and F at edge s exactly as an enable does. It
changes nothing else: the enable, the drain, the clocks, the valids, the
gains, the spacing, the hold and the search go on as before.

.. list-table::
   :header-rows: 1

   * - Event of a restart committed at edge s
     - Edge
   * - Its frame sync, sampled on ``sync_in``
     - s-2
   * - Φ and F cleared
     - s
   * - Last symbol derotated with the phase from before the restart, sampled
     - s+2
   * - Symbol derotated with Φ = F = 0 (``theta`` 0 in every slot), sampled
     - s+3
   * - Last loop update that uses the phase error of a symbol derotated
       before the restart
     - s+10
   * - First loop update that uses the phase error of the symbol sampled at
       s+3
     - s+11

No symbol is dropped and no valid changes. The phase reaches the tiles three
edges after the loop, so the symbols sampled up to edge s+2 are derotated with
the phase of the loop from before the restart. Their errors, up to the symbol
sampled at edge s+2, and their corrected symbols, up to the one sampled at
edge s+1, equal those of a block without the restart. The corrected symbol
of edge s+2 can differ, because its search window holds the distances of the
block sampled at edge s+3. The symbol sampled at edge s+3 is the first
derotated with the cleared phase, and the later ones follow the restarted
loop. Its error leaves after edge s+8 and its corrected symbol after edge
s+19. The loop's input and
summing registers are not cleared. The update of edge s is replaced by the
clear, and the updates of edges s+1 to s+10 still carry the phase errors of
the symbols sampled from edge s-7 to s+2, which were measured against the old
phase, so Φ and F move away from zero from edge s+1. The phase search is not
cleared either, and the windows of the blocks sampled at edges s+2 and s+3
each hold distances of both phases. The outputs after a restart are therefore
not those of a block that has just left reset, as they are after an enable.

The ten stale updates can move F. Each adds at most 32 × 1,536 phase detector
units (Gibli-CPR specification, Phase detector), scaled by the integral
shift, so at the reset gains (``ki`` 16) F can reach 491,520 units of 2^-32
turn a slot, about 1.72 MHz, beyond the lock range of the Gibli-CPR
specification, Loop performance, and 983,040 units (3.43 MHz) at ``ki`` 15.
A restart
that must start the loop from rest is written together with the hold: the
packet that writes ``RESTART`` is followed, before the same sync, by a
``CTRL`` packet that keeps the enable and sets ``freq_hold``, and a later
``CTRL`` packet releases the hold at a sync sampled at edge s+8 or later.
F then stays zero through the stale updates and integrates from the first
error of a symbol derotated with the cleared phase, the update of edge s+11.
The proportional term still moves Φ in the stale updates, by at most 10 ×
32 × 1,536 × 2^(16-kp) units.

From edge s+3 until the loop has locked again, ``err_*`` and ``dm_*`` come
from an unlocked loop while ``err_valid`` and ``dm_valid`` stay high. The
decision-directed loop locks at any multiple of a quarter turn, so after it
has locked again the constellation can stand a quarter, a half or three
quarters of a turn from where it stood before the restart. The equalizer
should hold its adaptation over the time to lock again after a restart, which
the Gibli-CPR specification gives in Loop performance, and the demapper
resolve the quadrant again.

A later write before the sync replaces an earlier one, so a write of 0 cancels
a restart that has not yet been committed. The rule of the Configuration
section applies to ``RESTART`` as to every register. A packet whose fourth
byte is sampled at edge k restarts the loop at the first frame sync sampled at
edge k+1 or later. A sync sampled at edge k commits the shadow bit from before
the packet, and the write stands for the next sync. A 1 written in this way
restarts the loop at the next sync, and a 0 does not cancel a restart that was
already set, which this sync commits. If a restart was already set and the
packet writes 1 again, the loop restarts at this sync and again at the next.

Every instance of a stack registers the stream and the sync twice, in its
south and north strips, and passes both on, whether or not a packet is
addressed to it. A packet and a sync therefore reach every instance with the
same spacing in cycles, and a broadcast packet to ``RESTART`` restarts every
instance at the same frame sync, as long as no instance is reset between the
packet and the sync. For a sync sampled at edge k by the instance
at the south end of the chain, the instance n places north of it (n = 0 to 3)
samples the sync at edge k+2n and commits at edge k+2n+2, so its restart, and
its first symbol derotated with the cleared phase at edge k+2n+5, come 2n
cycles after those of the first instance. An instance in reset passes on
neither the stream nor the sync (Reset). If an instance is reset after a
broadcast restart has reached it and before the sync, it loses its armed
bit, the instances south of it restart at the sync, and those north of it
keep theirs and restart at the first sync that passes it after its reset.
Firmware that resets an instance between a broadcast restart and its sync
writes ``RESTART`` = 0 by broadcast before the next sync.

A reset clears the shadow bit, so a restart that is set when the reset comes
is lost, and a reset in the middle of a ``RESTART`` packet drops the packet
(Reset). Let ``rst_n`` be first sampled low at edge r, so the block clears
its registers at edge r+2. A restart that commits at any edge from r-6 to
r+2 leaves the block as the reset alone does: its first cleared error would
leave after edge r+2, when every output is already zero, and the reset
clears Φ, F and the shadow bit at edge r+2. No restart commits later while
the reset lasts, since the commit strobe is held clear. After a reset the
bit is clear until it is written again.

A restart and an enable committed by the same sync, with the subcarrier
disabled and drained, clear Φ and F once at edge s, as the enable alone
does. If the enable is held because a disable still drains, the restart
clears Φ and F at edge s and the enable clears them again when the drain ends.
With the subcarrier enabled, an enable written with the restart changes
nothing, and the restart acts as above.

The loop's clock runs until the drain ends. A restart committed by the same
sync as a disable (edge d) or during its drain (edges d+1 to d+24) therefore
clears Φ and F. The symbols that the disable still accepts, sampled up to edge
d+2, were derotated before the cleared phase could reach them, so the outputs
are those of the disable alone. The top's datapath clock gate, which clocks
the loop, passes an edge while the enable, the drain, an enable commit or the
reset calls for it, without a register in between, so its last edge after a
disable is d+24. The tiles' gates follow two registers later, and their last
edge is d+26. From edge d+25 until the next enable the loop's clocks are
stopped. A ``RESTART`` write is still taken, because the shadow
bit is on the free-running clock with the other configuration registers, and
the next sync commits and clears it, but Φ and F do not move. The enable that
follows clears them anyway.

The clear wins over the frequency hold. A restart with the hold kept leaves F
at zero until the hold is released, while Φ follows P alone. A hold or a
release committed by the same sync acts from edge s+1, the first update after
the clear, so a release lets F integrate from zero. A gain change committed by
the same sync also acts from edge s+1, so the phase errors of the symbols in
flight are already weighted with the new gains. A spacing change committed by
the same sync applies from the symbol sampled at edge s, as without the
restart, so the symbols sampled at edges s to s+2 use the new spacing with
the old phase.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Events that meet
     - Outcome
   * - A frame sync is sampled in the idle cycle that completes a packet
     - The sync commits the packet's write.
   * - A frame sync is sampled with the fourth byte of a packet
     - The sync commits the shadow values from before the write. The write
       takes effect at the next sync.
   * - Frame syncs in consecutive cycles
     - Each commits the shadow registers as they stand at its commit edge.
   * - A packet arrives during reset, or reset is released in the middle of
       one
     - The bytes seen in reset are lost, and the rest of the run is a
       fragment, so nothing is written.
   * - A packet arrives while the subcarrier is disabled
     - It is decoded and committed at the next sync as usual.
   * - Two packets write the same register before one sync
     - The later write stands.
   * - A spacing change commits while symbols are in flight
     - Each symbol's distances and its final rotation use the spacing that
       was active when it was sampled, so a block of 16 symbols is never
       rotated by an offset of another spacing. The window of three blocks
       may mix distances of two spacings.
   * - A gain change commits
     - The new gains act on the loop update from the edge after the commit.
   * - A disable commits while symbols are in flight
     - Symbols sampled up to two edges after the commit complete normally.
   * - An enable commits while a disable drains
     - The enable is held until the drain ends (Enable and disable).
   * - A transfer is sampled at the edge that first sees ``rst_n`` high
     - It is dropped whole, on every port (Reset).
   * - Reset in mid-traffic
     - Every symbol in flight is lost, and outputs are zero from the second
       edge after ``rst_n`` is sampled low.

From Release 1.1 the frequency hold meets the same events as follows.

.. list-table::
   :header-rows: 1

   * - Events that meet a hold
     - Outcome
   * - A frame sync is sampled in the idle cycle that completes a packet to
       ``CTRL``
     - The sync commits the packet's hold, which acts from the edge after
       the commit.
   * - A frame sync is sampled with the fourth byte of a packet to ``CTRL``
     - The sync commits the hold from before the write, and the new one
       acts from the edge after the next commit.
   * - Frame syncs in consecutive cycles
     - Each commits the shadow hold as it stands at its commit edge, and each
       value acts on the update of the edge after its commit.
   * - A packet to ``CTRL`` arrives during reset, or reset is released in the
       middle of one
     - Nothing is written, and the hold keeps its reset value 0.
   * - A hold is written while the subcarrier is disabled
     - It is committed at the next sync as usual. F cannot change while the
       tiles' and the loop's clocks are stopped. The enable that follows
       clears F and leaves the hold set, so F stays at zero until the hold
       is released.
   * - Two packets write ``CTRL`` before one sync
     - The later write stands, for the enable and the hold alike.
   * - A spacing change commits while symbols are in flight
     - The hold does not touch the search, so the outcome is as without it.
   * - A gain change commits in the same sync as a hold
     - Both act from the edge after the commit. The update of the commit edge
       integrates with the old ``ki``, and the new ``kp`` sets P while F is
       held.
   * - A disable commits while symbols are in flight
     - The loop runs until the drain ends, so a hold committed with the
       disable, or during the drain, keeps F from the edge after its commit.
   * - An enable commits while a disable drains
     - A hold committed by the same sync acts from the edge after the commit
       and does not wait for the enable. The enable clears Φ and F when the
       drain ends (edge d+25), and F then stays at zero while the hold is
       set.
   * - An enable commits with a hold active
     - Φ and F are cleared at the commit edge, and F stays at zero until the
       hold is released.
   * - A frame sync is sampled at the edge that first sees ``rst_n`` high,
       or at the next one
     - The first is dropped, and the second commits the shadow's reset
       value, so the hold stays clear.
   * - Reset in mid-traffic or with a hold active
     - The shadow and active holds are cleared at the second edge after
       ``rst_n`` is sampled low, with Φ and F.

From Release 1.4 the loop restart meets the same events as follows.

.. list-table::
   :header-rows: 1

   * - Events that meet a restart
     - Outcome
   * - A frame sync is sampled in the idle cycle that completes a packet to
       ``RESTART``
     - The sync commits the write, and a 1 restarts the loop at the commit.
   * - A frame sync is sampled with the fourth byte of a packet to
       ``RESTART``
     - The sync commits the shadow bit from before the write, and the write
       stands for the next sync (Loop restart).
   * - Frame syncs in consecutive cycles
     - The first commits the restart and clears the shadow bit, so the second
       restarts the loop only if a write was taken at the first commit edge.
   * - A packet to ``RESTART`` arrives during reset, or reset is released in
       the middle of one
     - Nothing is written, and the shadow bit keeps its reset value 0.
   * - Two packets write ``RESTART`` before one sync
     - The later write stands, so a 0 cancels an earlier 1.
   * - A restart is written while the subcarrier is disabled and drained
     - The next sync commits and clears it, and Φ and F do not move while
       the clocks are stopped.
   * - An enable commits with a restart
     - One clear at the commit edge, as the enable alone. A held enable
       clears Φ and F again when the drain ends.
   * - A disable commits with a restart, or a restart commits during the
       drain
     - Φ and F are cleared, and the outputs are those of the disable alone.
   * - A restart commits with a hold active, or with a hold or release in the
       same sync
     - Φ and F are cleared. The hold that the sync commits acts from the edge
       after the commit, and F stays at zero for as long as it is set.
   * - A gain or spacing change commits with a restart
     - The gains act from the edge after the commit, the first update after
       the clear. The spacing applies from the symbol sampled at the commit
       edge, three cycles ahead of the cleared phase.
   * - A restart commits while symbols are in flight
     - No symbol is dropped. Symbols sampled up to two edges after the commit
       keep the old phase, and their phase errors still reach the cleared
       loop.
   * - A frame sync is sampled at the edge that first sees ``rst_n`` high,
       or at the next one
     - The first is dropped, and the second commits the reset value 0, so
       the loop is not restarted.
   * - ``rst_n`` first sampled low at edge r, and a restart that commits at
       an edge from r-6 to r+2
     - The outcome is that of the reset alone.

Tile ports
----------

The tile registers every input port and drives every output port from a
register, with the exception of the scan ports. ``in_valid`` qualifies the
symbol that was presented on ``sym_*`` one cycle earlier. A symbol captured at
edge 0 leaves as ``pd_x`` and ``pd_y`` after edge 4, as an error after edge 5,
as ``distance`` after edge 6 and as a corrected symbol after edge 16, and is
rotated by the ``choice_cos`` and ``choice_sin`` captured at edge 14.


.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - control
     - Clock
   * - ``rst_n``
     - in
     - 1
     - control
     - Synchronous reset, active low, from the top's first reset register
   * - ``clk_en``
     - in
     - 1
     - control
     - Root clock gate enable
   * - ``in_valid``
     - in
     - 1
     - control
     - Qualifies the symbol presented one cycle earlier on ``sym_*``
   * - ``sym_xi``, ``sym_xq``, ``sym_yi``, ``sym_yq``
     - in
     - 8 each
     - west
     - Symbol from the equalizer
   * - ``theta``
     - in
     - 16
     - control
     - Slot phase
   * - ``off_cos``, ``off_sin``
     - in
     - 10·M each
     - control
     - sincos(m·Δ) for m = 1 .. M, entry m-1 in bits 10m-1 to 10m-10
   * - ``choice_cos``, ``choice_sin``
     - in
     - 10 each
     - control
     - Cosine and sine of the chosen offset
   * - ``pd_x``, ``pd_y``
     - out
     - 12 each
     - control
     - Phase detector outputs
   * - ``distance``
     - out
     - 12·N
     - control
     - Distance of each test angle, entry k in bits 12k+11 to 12k
   * - ``err_xi``, ``err_xq``, ``err_yi``, ``err_yq``
     - out
     - 8 each
     - west
     - Decision error in the equalizer's frame
   * - ``dm_xi``, ``dm_xq``, ``dm_yi``, ``dm_yq``
     - out
     - 8 each
     - east
     - Corrected symbol
   * - ``scan_en``
     - in
     - 1
     - control
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - control
     - Scan chains (outputs tied low in the RTL, stitched in the layout)

