Gibli-CPR specification
=======================

Gibli-CPR recovers the carrier phase of one 64QAM subcarrier in both
polarizations. It takes 16 symbol slots per cycle from the butterfly
equalizer at 937.5 MHz (15.0 GBd over 16 slots), removes the laser phase with
a decision-directed loop, refines each block of 16 symbols with a blind phase
search, returns the decision error to the equalizer and passes the corrected
symbols to the demapper. Four instances are stacked in a column on the chip,
one per subcarrier. The design is hardened in the ASAP7 kit as one arrayable
macro, ``gibli_cpr``, that holds 16 copies of one hardened tile, ``cpr_tile``
(``u_tile[0]`` to ``u_tile[15]``), and the top control. There are no memories.
From Release 1.2 the same design is also built for 16.0 GBd, with the clock at
1.0 GHz in the same outlines and with the same pins (Gibli-CPR floorplan,
16.0 GBd grade). Release 1.3 is the 15.0 GBd block with the function of
Release 1.1 and spare cells for later fixes in the metal layers (Gibli-CPR
floorplan, Spare cells). Release 1.4 adds a loop restart to that block in its
metal layers alone (Gibli-CPR interface, Loop restart).

The bit-exact reference is the Python model in ``model/``. Where this text and
the model disagree, the disagreement is a defect of one of them and is
resolved before either is changed.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TEST_ANGLES`` (N)
     - 6 (3 to 6)
     - Number of test angles of the phase search
   * - ``ZERO_INDEX`` (z)
     - floor(N/2)
     - Index of the zero offset
   * - ``OFFSET_MAGNITUDES`` (M)
     - max(z, N-1-z)
     - Distinct nonzero offset magnitudes sent to the tiles
   * - ``SLOTS``
     - 16
     - Symbol slots per cycle, one per tile
   * - ``TILE_CHAINS``
     - 3
     - Scan chains of one tile
   * - ``TOP_CHAINS``
     - 4
     - Scan chains of the top control
   * - ``SCAN_CHAINS`` (K)
     - 52
     - 16 x ``TILE_CHAINS`` + ``TOP_CHAINS``
   * - ``CORNER_RING``
     - 8,464 (92²)
     - Squared radius from which the phase detector takes corner levels
   * - ``CORNER_LEVEL``
     - 12
     - Magnitude of the phase detector's corner levels

Number formats
--------------

Symbols are 8-bit two's complement I and Q values. The 64QAM levels are
-70, -50, -30, -10, 10, 30, 50 and 70, so the corner point's radius of 99
stays 2.2 dB inside full scale at any carrier phase. The equalizer delivers
the constellation at this nominal level, within -0.5 dB and +1.5 dB, the
range over which the phase detector restores toward a quarter turn only.

Phase is an unsigned 16-bit fraction of a turn at the tiles (one LSB is
2^-16 turn) and wraps modulo one turn. The loop holds the phase accumulator Φ
and the frequency F as 32-bit words with 16 fraction bits below the tile's
phase LSB. Φ is unsigned, F is two's complement (phase per symbol), and both
wrap modulo 2^32.

Sine and cosine are 10-bit two's complement values scaled by 512 (511 is the
largest).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rnd(v, n)`` divides the integer ``v`` by 2^n and rounds to nearest, ties away
from zero. In two's complement arithmetic it equals
``(v + 2^(n-1) - (v < 0)) >> n`` with an arithmetic shift. ``sat8(v)`` clamps
to -128 to 127. Every product sum of the datapath is ``sat8(rnd(sum, 9))``.

A complex rotation by (c, s) is written ``rot(a, c, s)``:

* ``rot_i = sat8(rnd(a_i*c + a_q*s, 9))``
* ``rot_q = sat8(rnd(a_q*c - a_i*s, 9))``

It turns the vector a by the angle whose cosine and sine are c/512 and s/512,
in the negative direction (a times e^(-jδ)).

Quarter-wave table
~~~~~~~~~~~~~~~~~~

The table ``T[i]`` for ``i = 0 .. 256`` holds
``round(511 * sin(π/2 * i/256))``, rounded half away from zero, so
``T[0] = 0`` and ``T[256] = 511``. For a 16-bit phase p,
``a = ((p + 32) >> 6) mod 1024``, the quadrant is ``q = a >> 8`` and the index
``i = a mod 256``.

.. list-table::
   :header-rows: 1

   * - q
     - sin(p)
     - cos(p)
   * - 0
     - T[i]
     - T[256-i]
   * - 1
     - T[256-i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[256-i]
   * - 3
     - -T[256-i]
     - T[i]

``sincos(p)`` gives the pair (c, s) and is used by the tiles for the loop
phase and by the top for the test offsets.

Tile
----

The tile processes one symbol slot in both polarizations (X and Y). It
registers every input port and drives every output port from a register, with
the exception of the scan ports (``scan_en`` reaches the scan flops and clock
gates directly). Its enable and reset registers sit on the ungated root
branch of its clock, ahead of the tile's root clock gate.
Its ports are listed in Gibli-CPR interface, Tile ports.

Tile pipeline
~~~~~~~~~~~~~

Edges are counted from the edge that captures a symbol into the tile's input
register (edge 0). ``v`` is the tile's valid register, which captures
``in_valid`` at edge 1 and follows the symbol down the pipeline. Every output
register loads zero when the valid of its stage is low and while the tile is
in reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
   * - -1
     - ``theta`` input register
   * - 0
     - Symbol input register; sine and cosine (c, s) = sincos(theta)
   * - 1
     - Derotator products x_i·c, x_q·s, x_q·c, x_i·s per polarization
       (18 bits each); valid ``v`` from ``in_valid``
   * - 2
     - y = rot(x, c, s)
   * - 3
     - Decision d = slice(y), error e = y - d and the phase detector's levels
       per polarization
   * - 4
     - ``pd_x``, ``pd_y``
   * - 4, 5
     - Error rotator: products of e with the (c, s) of edge 0, then
       ``err = rot(e, c, -s)`` into the error output register at edge 5
   * - 3, 4
     - Search candidates: products of y with ``off_cos`` and ``off_sin``,
       then one candidate for each test angle
   * - 5, 6
     - Distances: each candidate is sliced, and the distance is summed into
       the distance output register at edge 6
   * - 2 to 14
     - Hold line: y waits for the returned choice
   * - 14
     - ``choice_cos``, ``choice_sin`` input register
   * - 15, 16
     - Final rotation: products, then ``dm = rot(y, choice_cos, choice_sin)``
       into the corrected output register at edge 16

The pipeline's clock gates follow the valid. A register loads at its edge
only when the valid of the symbol that enters its stage is set, because what
it would take as a valid leaves the stage is never read. The output registers
and the phase detectors' registers also load as a valid leaves their stage, so
that they clear behind the last valid. The offsets register, the four registers
of (c, s) and the choice input register load only when the value to load
differs from what they hold, and the ``theta`` input register only when bits
15 to 5 of ``theta`` do, because at full load the offsets come from
configuration and the loop's phase and the choice hold still for long runs. The registers of (c, s) also load at every edge
for four clocks after the reset, so that a short reset still fills them from
``theta``. Edges 5 to 14 of the hold line are a ring of ten rows. A
row pointer advances at every edge of the tile's clock, the row that it names
takes y as y leaves edge 4 with its valid set, and the final rotation reads the
same row ten edges later, so only one row is clocked for each symbol.

Slicer
~~~~~~

Each component of y is sliced independently to the level whose decision
interval holds it: 70 for y ≥ 60, 50 for 40 ≤ y < 60, 30 for 20 ≤ y < 40,
10 for 0 ≤ y < 20, -10 for -20 ≤ y < 0, -30 for -40 ≤ y < -20, -50 for
-60 ≤ y < -40 and -70 for y < -60. The error e = y - d lies from -58 to 57.

Phase detector
~~~~~~~~~~~~~~

``pd = y_q·l_i - y_i·l_q`` for each polarization, where the levels (l_i, l_q)
are registered at edge 3 beside the decision:

* (±12, ±12) with the signs of y_i and y_q (+12 for a component of zero) when
  y_i² + y_q² ≥ 8,464, which is the corner ring outside radius 92;
* (d_i/10, d_q/10) otherwise.

pd is exact in 12 bits, and its magnitude is at most 1,536, reached at
y = (0, -128) and (-128, 0). It is positive when y lies counterclockwise of
its levels, so the loop phase must grow.

At the nominal level only the corner points (radius 99) lie outside radius
92, at any phase error, and the nearest other points (radius 86) lie inside
it, so the ring holds the same points whatever the loop's phase. Each corner
point is then measured against the corner of its quadrant, which is its own
point for any error under 45°. The slicer's decisions of the outer points go
wrong from about 10°, and with them alone the mean of pd over the
constellation crosses zero with a restoring slope at several errors from 10°
to 45°, among them about 11°, 16°, 29° and 36°, where the loop would settle.
With the corner levels the mean restores toward the nearest quarter turn at
every error from 2° to 44°, at every carrier phase against the 8-bit grid of
the received symbols, for received levels from -0.5 dB to +1.5 dB of the
nominal one. Below 2° the rounding of y decides its sign at some carrier
phases, which shows as the static error of Loop performance. A weight of 8
left the mean within 1.4 of zero near 12.5° at the nominal level and below
zero at some carrier phases, so the weight is 12. Near lock the detector's
gain is 10% above that of the slicer's levels alone.

The ring is fixed in size, so a constellation received more than 0.5 dB below
its nominal level loses its corners into the ring, and the loop can settle
away from a quarter turn again. The equalizer must therefore deliver the
nominal level (Number formats). While the frequency hold keeps F away from
the carrier's offset, the loop is of first order and the detector's mean
must carry the difference. It then settles with a static error, and at
150 kHz with F at zero it can also settle about 15° to 19° from a quarter
turn, because the mean rises again there after the dip near 12°. The hold
must be released for the loop to lock.

Error rotator
~~~~~~~~~~~~~

The error returns to the equalizer's frame by the inverse rotation with the
same (c, s) that derotated its symbol: ``err_i = sat8(rnd(e_i*c - e_q*s, 9))``,
``err_q = sat8(rnd(e_q*c + e_i*s, 9))``.

Search candidates and distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Test angle k (0 to N-1) has the offset index j = k - z and the offset
δ_k = j·Δ. The tile receives (C_m, S_m) = sincos(m·Δ mod 2^16) for m = 1 .. M
on ``off_cos`` and ``off_sin``, registered at edge 2 for the symbol of edge 0.
The candidate of angle k is:

* j = 0: y itself;
* j > 0: rot(y, C_j, S_j);
* j < 0: rot(y, C_m, -S_m) with m = -j.

Candidates at +m and -m therefore share the four products of y with C_m and
S_m per polarization. Each candidate component is sliced as above, its error
is clamped to -31 to 31, and the distance of angle k is the sum of the four
squared clamped errors (I and Q of both polarizations), at most 3,844, in 12
bits.

Final rotation
~~~~~~~~~~~~~~

The symbol is held from edge 2 and rotated by the returned choice:
``dm = rot(y, choice_cos, choice_sin)``. For the zero offset the choice is
(511, 0), which returns y unchanged.

Top control
-----------

The top holds five units: control, configuration, loop, offsets and search.
It registers the block's ports that the tiles do not: the valid, reset and
configuration inputs, and the valid outputs.
The block's ports, their timing and the behaviour that can be seen at them
are given in Gibli-CPR interface.

Control and reset
~~~~~~~~~~~~~~~~~

``rst_n`` is registered once (``rst_q1``, active high) and sent to the tiles,
whose reset register captures it at the next edge. The top's own logic takes
its reset from a second register (``rst_q2``), so the top and every tile clear
their registers on the same edge, the second after ``rst_n`` is first sampled
low. The tiles' valid register is cleared by the tile's reset register, so a
symbol is accepted only if ``rst_n`` was sampled high at the edge before its
own.

``rst_n`` must be held low for at least four cycles because the tiles' phase
registers have no reset. A shorter pulse clears every register that has one,
but the first symbols after it may then be derotated by a loop phase from
before the reset.

The valid path works the same way. ``valid_q1`` captures
``eq_valid & en_d2`` and feeds every tile's ``in_valid``. The top's copy,
``valid_q2``, captures ``valid_q1`` (cleared in reset) and is delayed to drive
``err_valid`` at edge 5 and ``dm_valid`` at edge 16 of the symbol.

Configuration registers take effect at a frame sync. ``en_d1`` and ``en_d2``
delay the active enable (both reset to 1). The gate enable ``gate_q1`` sent to
the tiles' ``clk_en`` captures ``rst_q1 | enable | drain != 0 | enable_commit``,
where ``drain`` is a counter that loads 24 while the enable is on and counts
down to zero after it is turned off, and ``enable_commit`` turns the enable on
in this cycle. The configuration raises ``enable_commit`` while the enable is
off, the drain is zero and the enable is requested, either by a sync in this
cycle or by an earlier one whose request is held in ``enable_requested``
(reset to 1). An enable requested during a drain thus waits for its end, so
no phase error of a symbol from before the disable reaches the cleared loop. The tiles therefore stop their clocks 24 cycles
after the last accepted symbol's commit, when every output has returned to
zero, and open them one cycle ahead of the loop phase that the first symbol
after an enable uses.

The sequences that result at the ports are given in Gibli-CPR interface,
Enable and disable.

Configuration
~~~~~~~~~~~~~

The stream and the frame sync are registered in the south port strip and
again in the north strip. The decoder reads the south registers. It counts
consecutive valid bytes of the registered stream from 0 to 5, where 5
marks a run too long to be a packet, and holds the four bytes of the current
run. In reset the count goes to 5 on a valid byte and to 0 on an idle one, so
a run that the reset cuts is never taken. The commit reads the sync from a
second register, ``sync_commit`` (cleared in reset), one edge after the south
register, so that a packet completed by the idle cycle in which the sync is
sampled has reached the shadow registers when the sync commits. The shadow
and active registers hold the fields of the register map in Gibli-CPR
interface, Configuration. The north registers are cleared while the top is
in reset, and the north data register takes zero in a cycle whose byte is
not valid.

From Release 1.4 a write to ``RESTART`` sets or clears the shadow bit
``shadow_restart``, which has no active register. While ``sync_commit`` is
high, ``restart_commit = sync_commit & shadow_restart`` is raised, and the
commit edge clears the bit. A write taken at the commit edge wins over that
clear, so it stands for the next sync. Like the other configuration
registers the bit is on the ungated branch of the clock and is cleared in
reset.

Loop
~~~~

The top registers the 32 phase detector outputs (edge 5 of their symbols),
sums them in two stages into S (edge 7, 17 bits) and updates the loop at
edge 8:

* P = S·2^(16-kp) (exact, kp ≤ 16);
* I = rnd(S·2^16, ki), in units of 2^-32 turn;
* Φ' = Φ + 16·F + P, F' = F + I, both modulo 2^32.

From Release 1.1 the update also reads the active frequency hold
(``freq_hold``, ``CTRL`` bit 1). While it is set, F' = F and Φ' is formed as
above, so the phase goes on turning at the held frequency and the
proportional path keeps tracking. The hold is committed at a frame sync like
the other configuration fields, into an active register on the ungated
branch, and the update reads that register. A hold committed at edge c
therefore first keeps F at the update of edge c+1, the edge from which a
gain change committed at c acts.

Φ and F are cleared in reset and by an enable commit, which take priority
over the hold, so F stays at zero after an enable for as long as the hold
stays set. A reset also clears the shadow and the active hold. Slot s receives
``theta_s = ((Φ + s·F + 2^15) >> 16) mod 2^16`` from the top's output register,
which follows Φ by one edge. The loop counts 11 registers from Φ back to Φ:
Φ, top output, tile input, sine and cosine, two derotator stages, slicer,
phase detector output, top input and two summing stages.

From Release 1.4 the loop's clear is ``enable_commit | restart_commit``, so a
restart clears Φ and F in the same way while the symbols keep flowing, and
also wins over the hold. Nothing else reads ``restart_commit``. The input and
summing registers are not cleared, so the phase errors of the symbols in
flight still reach the cleared loop, and a restart that commits while the
datapath clock is stopped leaves Φ and F as they are. The resulting timing is
given in Gibli-CPR interface, Loop restart.

Offsets
~~~~~~~

The offsets registers run on the ungated branch and capture
(C_m, S_m) = sincos(m·Δ mod 2^16) for m = 1 .. M from the active spacing
every cycle. The tiles register them, so the symbol sampled at edge n uses
the spacing that was active after edge n.

Search
~~~~~~

The top registers the distances (edge 7), sums each angle over the 16 slots
into the block sum B_k(n) in two stages (edge 9, 16 bits), and forms the window
W_k(n) = B_k(n-1) + B_k(n) + B_k(n+1) at edge 11 (18 bits). Invalid symbols
have zero distances, so a block with no valid symbol adds zero. The selection
at edge 12 takes the angle with the smallest window, ties going first to the
zero offset, then to the smaller magnitude of j, then to the lower k. At edge 13
the top's choice register holds sincos(m·Δ(n)) with m the magnitude of j and
the sine negated for j < 0, and
(511, 0) for j = 0, where Δ(n) is the spacing that block n's candidates used.
The tiles register the choice at edge 14.

Loop performance
----------------

The loop is characterized with random 64QAM symbols in both polarizations at
15.0 GBd and the default gains (kp 6, ki 16). The study runs a model of the
loop alone, which it first checks against the bit-exact model in Φ and F after
every edge of the workload channel, once as it is and once with a restart in
it. The phase error is that of slot 0's theta against the carrier phase, taken
modulo a quarter turn, because the loop can lock at any of them. The carrier
phase at the first valid symbol, or at the restart, is swept from 0° to 89°
in steps of 1° with 16 runs at each phase, and every run has its own symbols.
The workload case uses a frequency offset of 150 kHz, a combined laser
linewidth of 5 kHz and an SNR of 26 dB. Every figure comes from
``python3 model/loop_study.py`` except the last, which comes from
``python3 tests/gen_cases.py workload``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Condition
     - Value
   * - Lock range: offsets from which the loop locks at a quarter turn from
       zero frequency and every carrier phase
     - Noiseless
     - ±575 kHz
   * - Time to lock, after which the error stays within 0.5° of a quarter
       turn
     - Every carrier phase, noiseless, offsets up to ±575 kHz
     - At most 1,000 cycles (1.07 µs). The worst of the study's runs are
       822 cycles at 150 kHz and 876 cycles at ±575 kHz.
   * - Time to lock from zero phase
     - 150 kHz, noiseless
     - 138 cycles (0.15 µs)
   * - Time to lock again after a restart, within 0.5° of a quarter turn
     - Every carrier phase at the restart, noiseless, offsets up to ±575 kHz
     - At most 1,000 cycles (1.07 µs). The worst of the study's runs are
       844 cycles at 150 kHz and 882 cycles at ±575 kHz.
   * - Time to lock again after a restart, within 15° of a quarter turn
     - Every carrier phase at the restart, workload channel
     - 823 cycles (0.88 µs), the worst of the study's runs
   * - Static phase error
     - Every carrier phase, noiseless, offsets up to ±575 kHz, the last 500
       of 2,500 cycles
     - Under 0.03° (jitter under 0.04° rms)
   * - Phase error
     - 150 kHz, 5 kHz linewidth, 26 dB, 16 runs from carrier phases of 0° to
       84.4°, after 2,000 cycles
     - 1.9° rms
   * - Corrected components sliced wrong after lock
     - Workload case
     - 19 of 165,056

The time to lock is longest from carrier phases near 45°, where the detector's
mean output is zero but unstable, and the loop leaves that point only as
fast as the symbols' own scatter moves it. In the workload channel the phase
noise takes the error past 10° now and then, so the time to lock again there
is counted within 15°. Beyond the lock range the study's scan of ±600 to
±1,500 kHz in steps of 100 kHz, one run at each carrier phase, found every run
locked at a quarter turn, the slowest after 1,865 cycles (1.99 µs), so the
lock range is the span within which the time to lock above holds.

The loop delay of 176 symbols limits the linewidth that can be tracked. At
10 kHz the phase error grows to 2.9° rms and at 20 kHz to 5.2° rms, with no
slip in 16 runs of 6,000 cycles.

A gain pair is taken as stable when a noiseless run of 30,000 cycles with a
5 kHz offset neither slips nor leaves an error above 5° in its last quarter.
The linear loop with the mean detector gain, whose poles the study also
computes, agrees on every pair. The study scans kp from 4 to 11 and ki from 15
to 30 (``python3 model/loop_study.py``). Every pair that the gain fields can
select (kp 4 to 7, ki 15 to 22) is stable. Outside them, kp of 8 to 11 needs ki
of at least 16 to 19, which is why the ``kp_sel`` field stops at 7. Every
selectable pair also locks at a quarter turn only: from carrier phases of 0°
to 84° in steps of 6°, two runs at each, noiseless, the mean error over the
last 500 of 8,000 cycles stays within 0.2° of a quarter turn at 0 kHz and
within 0.55° at 150 kHz.

RTL freeze
----------

The RTL is frozen at commit 1926bc1, the last change to ``rtl/``, after the
first whole sign-off runs of both levels asked for no RTL change. The outlines
are fixed with it:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (µm)
     - Basis
   * - ``cpr_tile``
     - 197.424 × 19.44 (457 sites, 72 rows)
     - 59.4% utilization at the floorplan with the scan flops in
   * - ``gibli_cpr``
     - 205.2 × 410.4
     - 16 tiles, 16 channels of 4.32 µm, a band of 21.6 µm and port strips,
       twice as tall as wide

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The top's configuration and control changed
after it for findings R11, R13 and R14 of the design review, which added two
registers to the top, then for the frequency hold of Release 1.1 and the loop
restart of Release 1.4. The tile changed for the clock gates of Release 1.5
and the phase detector's corner levels of Release 1.6, which adds two detector
level units to each tile and widens its four level registers from 4 to 5 bits.
Every change left the outlines as they were. Release 1.6's tile fills the
outline to 63.7% at the floorplan and 67.1% after routing, where Release 1.0's
started at 59.4%, so the start of 60% that the requirements give holds for
Release 1.0 alone.
