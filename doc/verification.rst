Verification
============

The model in ``model/`` defines every output bit in every cycle. Its case
generator, ``tests/gen_cases.py``, writes the stimulus and the expected
outputs of each testbench run into ``tests/cases/``, and the files there are
committed with it. The testbenches drive the stimulus, compare every output
port in every cycle with the expected values, valid or not, and print
``BENCH PASS`` as their last line when nothing differed.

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
   * - Block, control
     - A tile's reset term inverted in a datapath gate enable
     - The gate is then open outside reset, and during reset the stage's
       valid is already low, so its registers hold values that no output
       takes.
   * - Block, control
     - A tile's root clock gate enable register stuck at 1
     - As for the tile.

The figures of the last runs: the tile caught 29 of 30 (all) and 20 of 20
(control) at four test angles, before the change to six, and the block 27 of
30 (all, one more proved equivalent by the tool) and 18 of 20 (control) at
six.
