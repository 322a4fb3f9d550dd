Release 1.6
===========

The release run of Release 1.6 was ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit f2c7adf, with 12 threads for the block's sign-off
and 8 for the tile's. It ended with exit status 0 after 36 minutes (2,179 s),
the rebuild of the Release 1.3 starts from commit c3093e7 included.

Databases
---------

The clone rebuilt every layout from the committed files. Release 1.6's
``final.odb`` came out with r31's SHA-256 (tile ``612148e3``, block
``60653d75``), and the Release 1.3 starts of the ``[frozen]`` tables with
r25's (``d6ef2f46`` and ``eecb4163``).

Results
-------

::

    SIGNOFF PASS cpr_tile_low_power: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gibli_cpr_low_power: 30 passed; not applicable: lock, antenna, rebuilt, faults

    PASS xprop: no unknown output after reset in rtl, netlist, and the tiles restart after a reset while disabled
    PASS scan gibli_cpr: 52 chains shift their pattern and its complement intact
    PASS spares gibli_cpr: 540 spares in 60 modules, each kind within the reach of every logic cell, inputs tied, outputs open
    PASS flat timing: latency, skew and slack within their limits at every corner
    PASS liberty check: 6 views within 10 ps on every port
    PASS idle power: 2.13 mW idle against 164.68 mW at full load (1.3%, limit 15%)
    handoff_slack_check: 20 passed, 0 failed
    check_floorplan: 11 passed, 0 failed, 0 listed misses
    Verdict: EQUIVALENT (exit 0) (both routed netlists against the RTL, from reset)

Both runs passed the ``record`` check against r31's figures, and every
figure equals r31's. The model's tests, the currency of the cases and of the
stack cases, the stack testbench and the control assertions passed in the
same run.

Not checked here
----------------

The clone lay outside the folder of the locked files, so sign-off's ``lock``
check had nothing to compare and reported it as not applicable. The lock
check passed in r31 on the same files, and CI runs it at every landing.
