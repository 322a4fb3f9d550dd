Loop restart in metal alone
===========================

Release 1.4 adds the loop restart (``RESTART`` at 0x03) to the routed
Release 1.3 block with ``make restart-route``, which maps the change in
``eco/loop_restart.toml`` onto the block's free spares and wires them with
every cell of the start held (Gibli-CPR floorplan, Loop restart). The block
was then signed off by ``signoff/gibli_cpr_restart.toml`` with ``--record``
on commit 09c8cab, at 12 threads.

Goal before the first run
-------------------------

The change touches 32 nets. When the spares were inserted, 65 new tie nets
came with 45 rerouted nets of the start (r21), about 0.7 a net, so the goal
on ``nets_rerouted`` was set to 32 × 1.7 = 54 before any sign-off of the
restart ran.

The stage
---------

The mapper took 13 spares of five modules in the control band. Its report
(``build/restart/gibli_cpr/reports/eco_spares.txt``) gives every distance
from a spare to the start cells that drive it or that it drives, against the
reach of the driving master:

.. code-block:: text

   spare kind reaches distance_um reach_um margin_um
   spare_39_nand2x1_2 NAND2x1 _21258_ 25.5 75.3 49.9
   spare_36_oai21x1_5 OAI21x1 u_config.sync_commit$_SDFF_PP0_ 36.3 56.3 19.9
   spare_36_sdfhx1_8 SDFHx1 u_config.ki_sel[0]$_SDFF_PP1_ 9.3 82.2 72.9
   partner u_config.ki_sel[0]$_SDFF_PP1_
   worst margin 19.9 um

The spare flop took the clock leaf ``clknet_leaf_11_core_clk`` and the scan
enable of its partner and follows it in the second chain, which grows from
778 to 779 flops. Six load pins of the loop's clears moved to the new
clears. The route stage took 11 s and detailed routing ended with no
violation. The block's final stage then extracted the layout and added no
fill. The proof of the routed netlist against the patched RTL, from a reset,
gave equivalence.

.. image:: ../doc/images/gibli_cpr_restart_cells.png
   :width: 600
   :alt: the 13 spares that the restart wired in, red over the control band's placement

Sign-off
--------

A first whole run, before the record, failed two checks. ``design`` found 15
bench runs, over the limit of 12, because each restart case had a run of its
own, and ``record`` had no figures to compare. The restart cases were joined
to the runs of their nearest cases (09c8cab), and the run with ``--record``
gave SIGNOFF PASS, 30 checks, in 13.3 minutes with a peak of 23.5 GiB.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 block (r21)
     - Release 1.4 block (r24)
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (goal 54)
     - 
     - 35
   * - Setup slack at SS (ps)
     - +66.8
     - +66.7
   * - Hold slack at FF (ps)
     - +6.6
     - +4.3
   * - Power at full load (mW)
     - 198.16
     - 198.16
   * - IR drop on VDD
     - 0.64%
     - 0.64%
   * - Wire length (µm)
     - 
     - 465,429
   * - DRC markers
     - 0
     - 0

``frozen`` held the ports, pins, pin order, outline, base layers and clock
tree against the routed Release 1.3 block, with the spare flop excepted as a
new sink of its leaf. Coverage was 100% of lines and branches.

The worst hold path at FF runs from the input port ``eq_valid`` to
``u_control.valid_q1``, as in Release 1.3, and lost 2.3 ps at its capture
clock. ``u_control.valid_q1`` sits on ``clkbuf_leaf_11_core_clk``, the leaf
that the restart's flop joined, and the new sink and its wire raised the
leaf's load from 4.09 to 5.72 fF. The leaf's delay rose from 22.1 to 23.4
ps and its slew from 10.7 to 12.8 ps, which raised the flop's hold time from
2.2 to 3.5 ps. The launch side moved by 0.1 ps. The sign-off reports of the
release run r25 show the same path with the same figures. The plan had
counted only the gates of the new paths against hold, and not the load of
the new sink on a shared leaf. The slack of +4.3 ps is the thinnest of the
15.0 GBd releases at FF, and it stays open as a figure to watch.

Mutants
-------

This run drew its mutants over every module and caught 27 of 30 (all) and 18
of 20 (control), but no draw fell in the restart's logic. The restart's
configuration now draws from ``cpr_config`` and ``gibli_cpr`` alone, the two
modules that the restart changes, and keeps the unchanged modules as
written (commit 8cff339). That draw at first left five survivors, three of
which two new cases catch (819a89c, Gibli-CPR verification, Surviving
mutants). The recorded figures do not include the mutants, so the record of
this run stands, and the release run r25 gives the new draw's figures.
