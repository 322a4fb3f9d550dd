Sign-off report excerpts
========================

The verdict and one line for each check of the two whole sign-off runs of
Release 1.0, run r13 (``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit a939d43), with every item of the ``goals`` check. Generated
from the runs' ``report.json`` by ``scripts/signoff_excerpts.py``. Each line
gives the check's status and the text of its first item, or the reason for a
check that had nothing to judge.

Tile, r13
---------

::

    SIGNOFF PASS cpr_tile  (--release)
    lock         pass  files: 0 of 2 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case=tile_random: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/cpr_tile/mutants/mutants.csv
    gatesim      pass  synth/case=tile_random: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       n/a   the configuration freezes nothing
    placement    pass  placed: 0 instances are not placed
    macros       n/a   the layout holds no macro
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 67247 pins
    ir           pass  drop/VDD: 0.32871 % (at most 0.5), 2.3 mV at output1158 (151.47, 18.9)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 18918 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.037773 ns (at least 0), symbol_xq[1]$_DFF_P_/QN to u_derotator_x.q_sin[16]$_DFF_P_/D
    clocks       pass  tree/func: 1977 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst _23961_/A3 0.1705 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       n/a   no macro is a hardened block with a gds and no netlist
    goals        pass  die_area_um2: 3837.9 (at most 3838)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

Block, r13
----------

::

    SIGNOFF PASS gibli_cpr  (--release)
    lock         pass  files: 0 of 2 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case=workload: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); see build/signoff/gibli_cpr/mutants/mutants.csv
    gatesim      pass  synth/case=workload: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       n/a   the configuration freezes nothing
    placement    pass  placed: 0 instances are not placed
    macros       pass  inside: 0 macros are not placed inside the die
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 80114 pins
    ir           pass  drop/VDD: 0.64029 % (at most 1.5), 4.48 mV at output13165 (204.849, 407.16)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 28979 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.072577 ns (at least 0), u_loop.frequency[0]$_SDFF_PP0_/QN to u_loop.g_slot[11].theta_q[15]$_SDFF_PP0_/D
    clocks       pass  tree/func: 3120 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst _21758_/A 0.1542 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       pass  cpr_tile: build/signoff/cpr_tile/report.json says PASS
    goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                 pass  die_area_um2: 84214 (at most 84215)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

ECO'd block of Release 1.1, r15
-------------------------------

The ECO's whole sign-off run of Release 1.1, run r15 (``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 4996c35), generated
alike. The tile's and the 1.0 block's runs of r15 gave the same lines as
r13's above.

::

    ::

        SIGNOFF PASS gibli_cpr_eco  (--release)
        lock         pass  files: 0 of 2 locked files are missing or changed
        design       pass  keys: 0 keys missing from the design's JSON
        bench        pass  run/case_dir=cases,case=workload: BENCH PASS
        coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
        mutants      pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); see build/signoff/gibli_cpr_eco/mutants/mutants.csv
        gatesim      pass  synth/case_dir=cases,case=workload: passes from seed1, seed2, seed3, ones
        size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
        equiv        pass  ports: the same port bits as the synthesised netlist
        rtl          pass  ports: the same port bits as the RTL
        structure    pass  latch: 0 unlisted latches
        crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
        frozen       pass  ports: 0 changes
        placement    pass  placed: 0 instances are not placed
        macros       pass  inside: 0 macros are not placed inside the die
        grid         pass  nets: 0 kinds of supply net are missing
        routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
        antenna      n/a   the kit has no antenna rules
        power        pass  annotated: 100 % (at least 95), of 80404 pins
        ir           pass  drop/VDD: 0.64029 % (at most 1.5), 4.48 mV at output13165 (204.849, 407.16)
        drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
        lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
        corners      pass  typical: a typical corner is needed for power and clock slew
        parasitics   pass  SS: 0 of 29054 loaded nets have no or partial parasitics (unrouted or open?)
        slack        pass  setup/func/SS: 0.066777 ns (at least 0), u_config.ki_sel[2]$_SDFF_PP0_/QN to u_loop.frequency[28]$_SDFF_PP0_/D
        clocks       pass  tree/func: 3122 clock pins
        electrical   pass  slew/func/SS: 0 pins over; worst eco__18187_/B1 0.1557 ns (at most 0.32)
        sdc          pass  read/func: holds at 3 corners
        constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
        exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
        rebuilt      n/a   no [[rebuilt]] view is listed
        levels       pass  cpr_tile: build/signoff/cpr_tile/report.json says PASS
        goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                     pass  die_area_um2: 84214 (at most 84215)
                     pass  cells_added: 357 (at most 395)
                     pass  cells_removed: 280 (at most 393)
                     pass  cells_moved: 0 (at most 0)
                     pass  nets_rerouted: 812 (at most 1064)
        faults       n/a   no [[fault]] is listed for this run
        record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

16.0 GBd grade, r19
-------------------

The whole sign-off runs of the 16.0 GBd tile and block in run r19 (``make
signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit c52f96d),
generated from their ``report.json`` by ``scripts/signoff_excerpts.py``.

::

    SIGNOFF PASS cpr_tile_16gbd  (--release)
    lock         pass  files: 0 of 7 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case=tile_random: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see /var/cache/gibli/r19_build/16gbd/signoff/cpr_tile/mutants/mutants.csv
    gatesim      pass  synth/case=tile_random: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       n/a   the layout holds no macro
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 68929 pins
    ir           pass  drop/VDD: 0.25086 % (at most 0.5), 1.76 mV at output974 (151.308, 18.9)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 19137 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.041072 ns (at least 0), u_final_rotator_y.i_sin[1]$_DFF_P_/QN to u_final_rotator_y.out_q[5]$_DFF_P_/D
    clocks       pass  tree/func: 1977 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst level[0][1]$_DFF_P_/D 0.2078 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       n/a   no macro is a hardened block with a gds and no netlist
    goals        pass  die_area_um2: 3837.9 (at most 3838)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

::

    SIGNOFF PASS gibli_cpr_16gbd  (--release)
    lock         pass  files: 0 of 7 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case_dir=cases,case=workload: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); see /var/cache/gibli/r19_build/16gbd/signoff/gibli_cpr/mutants/mutants.csv
    gatesim      pass  synth/case_dir=cases,case=workload: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       pass  inside: 0 macros are not placed inside the die
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 79732 pins
    ir           pass  drop/VDD: 0.64186 % (at most 1.5), 4.49 mV at output13036 (204.876, 407.16)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 28982 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.054713 ns (at least 0), u_config.ki_sel[1]$_SDFF_PP0_/QN to u_loop.frequency[30]$_SDFFE_PP0P_/D
    clocks       pass  tree/func: 3122 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst max_length14215/A 0.1725 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       pass  cpr_tile: build/16gbd/signoff/cpr_tile/report.json says PASS
    goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                 pass  die_area_um2: 84214 (at most 84215)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

Spare base, r22
---------------

The whole sign-off runs of the spare base's tile and block in run r22 (the
release run on a fresh clone), generated from their ``report.json`` by
``scripts/signoff_excerpts.py``.

::

    SIGNOFF PASS cpr_tile_spare  (--release)
    lock         pass  files: 0 of 9 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case=tile_random: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see /var/cache/gibli/r22_build/spare/signoff/cpr_tile/mutants/mutants.csv
    gatesim      pass  synth/case=tile_random: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       n/a   the layout holds no macro
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 67711 pins
    ir           pass  drop/VDD: 0.32871 % (at most 0.5), 2.3 mV at output1158 (151.47, 18.9)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 18934 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.037424 ns (at least 0), symbol_xq[1]$_DFF_P_/QN to u_derotator_x.q_sin[16]$_DFF_P_/D
    clocks       pass  tree/func: 1977 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst _23961_/A3 0.1705 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       n/a   no macro is a hardened block with a gds and no netlist
    goals        pass  die_area_um2: 3837.9 (at most 3838)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)

::

    SIGNOFF PASS gibli_cpr_spare  (--release)
    lock         pass  files: 0 of 9 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case_dir=cases,case=workload: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); see /var/cache/gibli/r22_build/spare/signoff/gibli_cpr/mutants/mutants.csv
    gatesim      pass  synth/case_dir=cases,case=workload: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       pass  inside: 0 macros are not placed inside the die
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 81899 pins
    ir           pass  drop/VDD: 0.64043 % (at most 1.5), 4.48 mV at output12903 (204.822, 408.24)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 29119 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.066802 ns (at least 0), u_config.ki_sel[2]$_SDFF_PP0_/QN to u_loop.frequency[28]$_SDFF_PP0_/D
    clocks       pass  tree/func: 3122 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst eco__18187_/B1 0.1557 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       pass  cpr_tile: build/spare/signoff/cpr_tile/report.json says PASS
    goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                 pass  die_area_um2: 84214 (at most 84215)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)


Loop restart of Release 1.4, r25
--------------------------------

The whole sign-off run of the restart's block in run r25 (``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 819a89c), generated from
its ``report.json`` by ``scripts/signoff_excerpts.py``.

::

    SIGNOFF PASS gibli_cpr_restart  (--release)
    lock         pass  files: 0 of 9 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case_dir=cases,case=workload: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  keep/cpr_tile: the design has 16 instances of this module
    gatesim      pass  synth/case_dir=cases,case=workload: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       pass  inside: 0 macros are not placed inside the die
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 81912 pins
    ir           pass  drop/VDD: 0.64043 % (at most 1.5), 4.48 mV at output12903 (204.822, 408.24)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 29132 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.066736 ns (at least 0), u_config.ki_sel[2]$_SDFF_PP0_/QN to u_loop.frequency[28]$_SDFF_PP0_/D
    clocks       pass  tree/func: 3123 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst spare_36_oai21x1_5/A1 0.175 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       pass  cpr_tile: build/spare/signoff/cpr_tile/report.json says PASS
    goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                 pass  die_area_um2: 84214 (at most 84215)
                 pass  cells_added: 0 (at most 0)
                 pass  cells_removed: 0 (at most 0)
                 pass  cells_resized: 0 (at most 0)
                 pass  cells_moved: 0 (at most 0)
                 pass  nets_rerouted: 35 (at most 54)
    faults       n/a   no [[fault]] is listed for this run
    record       pass  listed: 0 figures are not in runs/signoff.csv (--record writes them)


The mutants check's first items are the six kept modules. Its two draws, from
the same report:

::

    all          pass  93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    control      pass  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Power-recovered base of Release 1.5, r28
----------------------------------------

The whole sign-off runs of the power-recovered tile and block in their record
run r28 (commit 9b1e38b, ``--record``), generated from the runs'
``report.json`` by ``scripts/signoff_excerpts.py``.

::

    SIGNOFF PASS cpr_tile_low_power
    lock         pass  files: 0 of 13 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case_dir=cases,case=tile_random: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent); see build/low_power/signoff/cpr_tile/mutants/mutants.csv
    gatesim      pass  synth/case_dir=cases,case=tile_random: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       n/a   the layout holds no macro
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 70790 pins
    ir           pass  drop/VDD: 0.27029 % (at most 0.5), 1.89 mV at output1049 (150.741, 18.9)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 19800 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.039753 ns (at least 0), u_candidates_x.i_sin[2][0]$_DFF_P_/QN to u_candidates_x.g_angle[1].g_rotated.rotated_q[4]$_DFF_P_/D
    clocks       pass  tree/func: 1985 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst _31316_/A 0.1912 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       n/a   no macro is a hardened block with a gds and no netlist
    goals        pass  die_area_um2: 3837.9 (at most 3838)
                 pass  workload_ns: 1599 (at least 1500)
                 pass  power_mw: 9.3264 (at most 10.25)
    faults       n/a   no [[fault]] is listed for this run
    record       n/a   12 figures were written to runs/signoff.csv, not compared

::

    SIGNOFF PASS gibli_cpr_low_power
    lock         pass  files: 0 of 13 locked files are missing or changed
    design       pass  keys: 0 keys missing from the design's JSON
    bench        pass  run/case_dir=cases,case=workload: BENCH PASS
    coverage     pass  pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
    mutants      pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent); see build/low_power/signoff/gibli_cpr/mutants/mutants.csv
    gatesim      pass  synth/case_dir=cases,case=workload: passes from seed1, seed2, seed3, ones
    size         pass  mapped: 0 cell types with no Liberty and no [[macro]] entry
    equiv        pass  ports: the same port bits as the synthesised netlist
    rtl          pass  ports: the same port bits as the RTL
    structure    pass  latch: 0 unlisted latches
    crossings    pass  clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
    frozen       pass  ports: 0 changes
    placement    pass  placed: 0 instances are not placed
    macros       pass  inside: 0 macros are not placed inside the die
    grid         pass  nets: 0 kinds of supply net are missing
    routing      pass  inside: 0 signal nets have a wire or pin wholly outside the die
    antenna      n/a   the kit has no antenna rules
    power        pass  annotated: 100 % (at least 95), of 84122 pins
    ir           pass  drop/VDD: 0.61857 % (at most 1.5), 4.33 mV at output13818 (204.876, 407.7)
    drc          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    lvs          pass  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    corners      pass  typical: a typical corner is needed for power and clock slew
    parasitics   pass  SS: 0 of 30188 loaded nets have no or partial parasitics (unrouted or open?)
    slack        pass  setup/func/SS: 0.042215 ns (at least 0), u_config.ki_sel[2]$_SDFF_PP0_/QN to u_loop.frequency[28]$_SDFFE_PP0P_/D
    clocks       pass  tree/func: 3123 clock pins
    electrical   pass  slew/func/SS: 0 pins over; worst _25463_/A 0.09729 ns (at most 0.32)
    sdc          pass  read/func: holds at 3 corners
    constrained  pass  views: 0 cells or macros on signal nets have no Liberty view
    exceptions   pass  reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    rebuilt      n/a   no [[rebuilt]] view is listed
    levels       pass  cpr_tile: build/low_power/signoff/cpr_tile/report.json says PASS
    goals        pass  bench_symbols_per_cycle: 16 (at least 16)
                 pass  die_area_um2: 84214 (at most 84215)
                 pass  workload_ns: 2771.6 (at least 2600)
                 pass  power_mw: 164.79 (at most 178)
    faults       n/a   no [[fault]] is listed for this run
    record       n/a   15 figures were written to runs/signoff.csv, not compared

