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
