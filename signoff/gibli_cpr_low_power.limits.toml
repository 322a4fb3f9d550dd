# Gibli-CPR block, power-recovered base: the specification's limits at the block level, as for Release 1.4, and its power target.
# Port budgets count from the mean clock arrival at the port registers.
kind = "block"
kit = "asap7"
cells = 27000                     # the top's own cells: twice the 13,500 of the first synthesis at six test angles

[limits]
ir_drop_pct = 1.5                 # block share of the 2% rail budget; the tile holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667                # 937.5 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16.0

[[goal]]
figure = "die_area_um2"
max = 84215.0                     # outline fixed at RTL freeze: 205.2 um x 410.4 um

# The workload of Release 1.4 as plusargs, so that it reads the locked stimulus under tests/cases, over the
# whole run at TT in the functional mode; the tiles count at their own run's figure.
[power]
workload = "+case=workload"
mode = "func"
corner = "TT"
from_ns = 0.0

[[goal]]
figure = "workload_ns"
min = 2600.0                      # 2,600 cycles of the case take 2,773 ns, so a window that cuts 7% off fails

[[goal]]
figure = "power_mw"
max = 178.0                       # about 10% below the 198.16 mW of Release 1.4 at TT
