Sign-off of the power-recovered base
====================================

The two levels of Release 1.5 were laid out by ``make BASE=low_power`` from
commit 9b1e38b and signed off by ``signoff/cpr_tile_low_power.toml`` (5
threads) and then ``signoff/gibli_cpr_low_power.toml`` (10 threads), each with
``--record``. The project's checks ran on the same routed levels with ``make
BASE=low_power low-power-rtl-checks own-checks flat-check floorplan-check
spare-check spare-equivalence``, ``handoff-views``, ``liberty-check``,
``leakage`` and, after the two sign-offs, ``handoff-check``.

What changed on the way
-----------------------

Four forms of the power patch and three layouts of the block came before
this one, each stopped by a finding:

* In four-state gate simulation the change gates of (c, s) held an unknown
  after the tile's four-clock reset and every error output stayed unknown
  (the idle check's workload run differed from its case in all 256 cycles).
  The gates now stay open for four clocks after the reset.
* The block ended routing with hold 1.7 ps short in the flow's own report
  (sign-off read +0.5 ps). Its route stage now repairs hold on the extracted
  wires: the round that it kept gave +10.8 ps.
* The tile kept five ``theta_q`` registers behind the new gate that nothing
  read, and sign-off's structure check then found ``theta[0]`` to
  ``theta[4]`` read. The register now holds bits 15 to 5 alone.
* As arrays with a clock to each element, the ring's rows and the registers
  of (c, s) read as a memory with a write port to each clock, which sign-off's
  RTL check could not map (``$mem_v2``). They are packed vectors now.

Results
-------

Both levels passed with every check, and every project check passed on the
routed levels:

::

    SIGNOFF PASS cpr_tile_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: power_mw=9.3264 setup_slack_ns=0.039753 hold_slack_ns=0.01047
    SIGNOFF PASS gibli_cpr_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=164.79 setup_slack_ns=0.04221 hold_slack_ns=0.0127

    PASS scan gibli_cpr: 52 chains shift their pattern and its complement intact
    PASS xprop: no unknown output after reset in rtl, netlist, and the tiles restart after a reset while disabled
    PASS idle power: 2.85 mW idle against 165.32 mW at full load (1.7%, limit 15%)
    PASS flat timing: latency, skew and slack within their limits at every corner
    PASS spares gibli_cpr: 549 spares in 61 modules, each kind within the reach of every logic cell, inputs tied, outputs open
    PASS liberty check: 6 views within 10 ps on every port
    Verdict: EQUIVALENT (exit 0) (both routed netlists against the patched RTL, from reset)

The tile's power goal of 10.25 mW and the block's of 178.0 mW are met by
0.92 mW and 13.2 mW. The block's figure counts each tile at the tile's own
9.33 mW, so 149.22 mW of it is the tiles and 15.57 mW the top's own cells,
against 15.65 mW in Release 1.4. The idle check's full load, the chip's
figure, is 165.32 mW against the project's target of 164.2 mW (below).

Sign-off's mutant draws caught 28 of 30 (all) and 17 of 20 (control) in the
tile and 27 of 30 and 17 of 20 in the block. The survivors that lie in the
new logic keep a (c, s) gate open after the reset, or open a change gate or
the offsets gate on every load, and change no output in a two-state run; the
verification text lists them (Clock gates of Release 1.5).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1.3 tile, r21 and r25; 1.4 block, r24 and r25)
     - Release 1.5 (r28)
   * - Tile power, sign-off, ``tile_random``
     - 11.41 mW
     - 9.33 mW
   * - Tile by group: clock, registers, logic
     - 1.26, 3.96, 6.18 mW
     - 0.92, 2.98, 5.43 mW
   * - Block power, sign-off, tiles at their own figure
     - 198.16 mW
     - 164.79 mW
   * - Top's own share, sign-off: clock, registers, logic
     - 15.65 mW: 1.90, 5.07, 8.68 mW
     - 15.57 mW: 1.92, 5.07, 8.58 mW
   * - Block at full load, idle check: tiles and top
     - 182.43 mW: 166.20 and 16.23 mW
     - 165.32 mW: 149.20 and 16.12 mW
   * - Idle power and share
     - 2.80 mW, 1.5%
     - 2.85 mW, 1.7%
   * - Leakage of the block with its tiles, TT and SS
     - 120.2 and 1,255.3 µW
     - 97.4 and 1,047.1 µW
   * - Setup at SS: tile, block, flat
     - +37.4, +66.7, +28.7 ps
     - +39.8, +42.2, +33.6 ps
   * - Hold at FF: tile, block, flat
     - +6.6, +4.3, +1.8 ps
     - +10.5, +12.7, +10.8 ps
   * - Paths between the levels, flat: top to tile, tile to top (setup at
       SS, hold at FF)
     - +146.2 and +6.3 ps, +121.4 and +24.3 ps
     - +124.3 and +28.5 ps, +127.1 and +51.9 ps
   * - Insertion delay and skew, flat at SS
     - 489.1 ps, 33.4 ps
     - 485.9 ps, 58.4 ps
   * - Static IR drop on VDD: tile, block
     - 0.33%, 0.64%
     - 0.27%, 0.62%
   * - Cells placed (without fill and taps): tile, block
     - 16,673 and 25,035
     - 17,666 and 26,029
   * - Cell area: tile, block
     - 2,397.8 and 3,448.4 µm²
     - 2,495.5 and 3,469.4 µm²
   * - Registers: tile, top
     - 1,977 and 3,107
     - 1,985 and 3,107
   * - Clock tree buffers: tile, top
     - 142 and 157
     - 118 and 198
   * - Hold and repair buffers: tile, top
     - 657 and 730, 131 and 7,109
     - 471 and 646, 1,104 and 6,916
   * - Wire: tile, block
     - 67.0 and 465.4 mm
     - 73.7 and 459.3 mm
   * - SLVT share
     - 0%
     - 0%
   * - Port drivers and loads
     - Release 1.3's
     - the same

The port drivers and loads of both levels are those of Release 1.3: the
tile's ``[[timing.port]]`` tables in ``cpr_tile_low_power.toml`` equal those
of ``cpr_tile_spare.toml`` line for line, the block's come from its locked
limits, which differ from the spare base's only by the power table and its
two goals, and ``constraints/`` did not change.

What missed or went unchecked
-----------------------------

The idle check's full load misses the project's target of 164.2 mW by
1.1 mW. Three attempts missed it, each on a layout of its own: the priced
layout with the tile's enter-only loads, ring and offsets gate gave
165.64 mW, change gates on ``theta``, (c, s) and the choice as well
165.12 mW, and the released form 165.32 mW. At full load every slot is
valid, so the enter-only loads, which give most of the tile's saving on
``tile_random``, save nothing there, and the top's own cells fell only from
16.23 to 16.12 mW, because most of their power is the wire between the band
and the tiles, which the fixed pins and outline keep. The miss stands in
``signoff/pending`` under the project's key ``low_power_full_load_power``.

An equivalence run of the patched tile against the Release 1.4 RTL, with
registers free and from reset, ended undecided after 723 s with 982
registers without a partner (the ring and the moved gates). The locked cases,
which pass on the patched RTL and on both routed netlists, stand in for that
proof. The top's hold buffers (1,104 against 131) come from the route
stage's repair on the extracted wires. Their share of the top's power was not
broken down.
