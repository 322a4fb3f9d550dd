Sign-off of the 16.0 GBd grade
==============================

The grade's layouts of r17 were signed off with ``--record``, the tile
first, then the block: ``signoff run signoff/cpr_tile_16gbd.toml --record``
and ``signoff run signoff/gibli_cpr_16gbd.toml --record``. Each had one
false start.

The first runs, at commit 5aed569, used the 15.0 GBd design files, whose
clock of 1.0667 ns sets the period of sign-off's benches. The tile's power
check failed on it:

.. code-block:: text

   FAIL  power        2 of 3 items passed, 632 s
           fail period/core_clk: the workload case=tile_random runs core_clk at
           1.066 ns, and the mode func signs it off at 1 ns

Both runs were stopped. From commit 40cd812 the grade's configurations take
design files that make writes from the 15.0 GBd ones with a 1.0 ns clock
(``scripts/grade_design.py``), and both runs were started again.

The tile then passed whole. The block passed every check but one: its
levels check found no sign-off of the grade's tile under ``build/signoff``,
where it looks by default. The block's ``[[macro]]`` now names the grade
tile's report (commit 87e51d1), and ``--only levels`` passed. Because the
failed levels check had also left the tiles' power out of the block's
figure (16.5 mW), ``--only levels,power --record`` renewed it: 212.9 mW. The
release run r19 signs off the block whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 15.0 GBd (r15)
     - Tile, 16.0 GBd
     - Block, 1.1 (r15)
     - Block, 16.0 GBd
   * - Checks passed
     - 28
     - 28
     - 31
     - 29 of 30, then levels alone
   * - Period
     - 1.0667 ns
     - 1.0 ns
     - 1.0667 ns
     - 1.0 ns
   * - Setup at SS
     - +37.8 ps
     - +41.1 ps
     - +66.8 ps
     - +54.7 ps
   * - Hold at FF
     - +6.5 ps
     - +8.9 ps
     - +5.5 ps
     - +4.3 ps
   * - Clock latency, skew at SS
     - 256.1, 20.9 ps
     - 259.6, 23.7 ps
     - 442.5, 24.4 ps
     - 442.2, 37.4 ps
   * - Power at full load, TT
     - 11.41 mW
     - 12.27 mW
     - 198.1 mW
     - 212.9 mW
   * - Static IR drop
     - 0.33%
     - 0.25%
     - 0.64%
     - 0.41% (tiles' power left out, see above)
   * - Mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%
     - 90%, 90%
     - 90%, 90%

The project's checks ran on the same layouts, rebuilt bit for bit from commit
5aed569 in a fresh clone, with the sign-off runs above: scan (3 and 52
chains), four-state reset, SLVT (tile 7.1%, top 7.8%, whole block 7.2%),
idle power (3.74 mW against 196.13 mW, 1.9%), Liberty views (within 10 ps),
flat timing (setup +32.5 ps at SS, hold +4.3 ps at FF, latency 494.8 ps,
skew 39.8 ps), the floorplan check with the block's abutment (11 of 11) and
the standalone constraints against sign-off (20 of 20, within 0.001 ps)
passed, and so did the Release 1.1 RTL checks that the grade shares (model
tests, case currency, stack testbench, control assertions). The grade's
block stitches its own chains, so its longest chain holds 777 flops, against
778 in Release 1.1.

The grade's layouts repeat exactly: a fresh clone of 5aed569 rebuilt the
tile and block databases with the same SHA-256 (577b58c6 and ecf0805d) as
the build that was signed off.
