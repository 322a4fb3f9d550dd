Sign-off of Release 1.6
=======================

Release 1.6 gives the phase detector its corner levels (Gibli-CPR
specification, Phase detector). Both levels were laid out by ``make
signoff SIGNOFF_FLAGS=--record`` on the sources of commit f4312b1, whose
layouts commit f2c7adf keeps with the fix of the block's proof below, and
signed off by
``signoff/cpr_tile_low_power.toml`` (8 threads) and then
``signoff/gibli_cpr_low_power.toml`` (12 threads). The same make ran the
project's checks of the routed levels (``make BASE=low_power
low-power-checks``), and ``make BASE=low_power LAYOUT_STAGE=final leakage``
ran after it.

The fault
---------

The loop of Releases 1.0 to 1.5 settles for good away from a quarter turn.
The loop-only model of Release 1.5, checked against the bit-exact model,
gave these results, all noiseless:

* At 150 kHz, from carrier phases of 0° to 87.5° in steps of 2.5° with four
  symbol sequences, 25 of 144 runs ended 16° to 19° off a quarter turn. Every
  start from 10° to 22.5° was among them.
* At ±575 kHz from zero phase, 9 of 40 sequences ended about 16° off.

The mean of the detector over the constellation crosses zero with a restoring
slope at errors from 10° to 45°, because the slicer decides the outer points
wrongly there. No port shows the fault.

What changed on the way
-----------------------

The first form of the change gave the corner points levels of 8 and was
made as a patch on Release 1.5's patched copy of the sources.

* Its first tile sign-off failed power, IR and goals. The locked workload
  (``+case=tile_random``) plays the case files under ``tests/cases``, whose
  expected outputs were those of Releases 1.0 to 1.5, and the netlist
  differed from them from cycle 9::

      ERROR power  0 of 1 items passed
              error run: the workload +case=tile_random fails on the final netlist: BENCH FAIL, after: cycle 9 pd_x: got 0xf38, expected 0xf51

  The project's sources are now those of Release 1.6, so the case files
  under ``tests/cases`` hold its expected outputs. The earlier releases
  build at commit c3093e7.
* Two reviews found that with levels of 8 the detector's mean cleared zero
  near 12.5° by 1.4, and fell below zero 0.2 dB above the nominal level and
  at some carrier phases against the 8-bit grid (design review, D3 and D4).
  The levels are 12.
* With levels of 12, corner points alone give the loop four times the gain
  of random 64QAM. The ``restart`` and ``reenable`` cases, which send corner
  points alone with ``kp_sel`` 1, went unstable, and now run at the reset
  gains.
* The second tile sign-off failed only its frozen check, because the check
  makes a netlist of its start, and the start held the released tile's
  outline and pins alone::

      ERROR frozen  0 of 1 items passed
              error run: .../frozen/start.v holds no cell in cpr_tile

  The start is now the routed Release 1.3 tile and block, which ``make
  released-starts`` rebuilds from commit c3093e7. They came out with the
  SHA-256 of r25 (``final.odb`` of the 1.3 tile ``d6ef2f46`` and block
  ``eecb4163``, and of their 1.0 and 1.1 starts ``a1d8928f``, ``2fbfe914``
  and ``607512ac``).
* The proof of the routed block against the RTL read the block's sources
  from the ECO's copy, which the spare base's settings name, and stopped on
  the missing ``cpr_detector_level.sv``. Release 1.6's settings now name the
  project's sources for both levels, and the proof was run again on the same
  layout.

Results
-------

Both levels passed with every check:

::

    SIGNOFF PASS cpr_tile_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: power_mw=9.3106 setup_slack_ns=0.039274 hold_slack_ns=0.004887 synth_cells=16061
    SIGNOFF PASS gibli_cpr_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=164.38 setup_slack_ns=0.048321 hold_slack_ns=0.010966 all_levels_cells=270520

    PASS scan gibli_cpr: 52 chains shift their pattern and its complement intact
    PASS xprop: no unknown output after reset in rtl, netlist, and the tiles restart after a reset while disabled
    PASS idle power: 2.13 mW idle against 164.68 mW at full load (1.3%, limit 15%)
    PASS flat timing: latency, skew and slack within their limits at every corner
    PASS spares gibli_cpr: 540 spares in 60 modules, each kind within the reach of every logic cell, inputs tied, outputs open
    PASS liberty check: 6 views within 10 ps on every port
    handoff_slack_check: 20 passed, 0 failed
    check_floorplan: 11 passed, 0 failed, 0 listed misses
    Verdict: EQUIVALENT (exit 0) (the routed tile against the RTL, from reset)
    Verdict: EQUIVALENT (exit 0) (the routed block against the RTL, from reset, run again after the fix)

The model's tests, the currency of the cases and of the stack cases, the
stack testbench and the control assertions passed in the same run. The
databases are ``final.odb`` of the tile ``612148e3`` and of the block
``60653d75``.

Sign-off's mutant draws caught 29 of 30 (all) and 17 of 20 (control) in the
tile and 27 of 30 and 17 of 20 in the block. Eight of the ten survivors lie
in the clock gates of Release 1.5, which change no output (Gibli-CPR
verification, Clock gates of Release 1.5). The other two are in the block:
the constant of a distance candidate's slicer at zero (``value >= 1`` for
``value >= 0``), which moves a zero component's level from +1 to -1 and
leaves its squared error of 100 unchanged, and a stuck load of the search's
block delay (``block_d2``). No survivor lies in the new detector levels.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r28)
     - Release 1.6 (r31)
   * - Tile power, sign-off, ``tile_random``
     - 9.33 mW
     - 9.31 mW
   * - Block power, sign-off, tiles at their own figure
     - 164.79 mW
     - 164.38 mW
   * - Block at full load, idle check
     - 165.32 mW
     - 164.68 mW
   * - Idle power and share
     - 2.85 mW, 1.7%
     - 2.13 mW, 1.3%
   * - Leakage of the block with its tiles, TT and SS
     - 97.4 and 1,047.1 µW
     - 94.6 and 1,020.3 µW
   * - Setup at SS: tile, block, flat
     - +39.8, +42.2, +33.6 ps
     - +39.3, +48.3, +32.2 ps
   * - Hold at FF: tile, block, flat
     - +10.5, +12.7, +10.8 ps
     - +4.9, +11.0, +9.6 ps
   * - Insertion delay and skew, flat at SS
     - 485.9 ps, 58.4 ps
     - 480.5 ps, 34.3 ps
   * - Static IR drop: tile, block
     - 0.27%, 0.62%
     - 0.32%, 0.55%
   * - Synthesized cells: tile, top
     - 16,000 and 13,614
     - 16,061 and 13,614
   * - Liberty views against the extracted levels, worst
     - 0.86 ps
     - 0.84 ps
   * - Spares: tile, top
     - 208, 549
     - 208, 540
   * - Mutants caught, all and control: tile, block
     - 93.3% and 85%, 90% and 85%
     - 96.7% and 85%, 90% and 85%

The full load falls to 164.68 mW, still 0.48 mW over the project's target of
164.2 mW, which stays in ``signoff/pending``. The tile's hold slack at FF
is thinner than in Release 1.5 and still positive.

Not checked here
----------------

The release bars were not applied in this run, which ``--record`` excludes,
and the 16.0 GBd grade was not built with the new detector.
