# Gibli-CPR tile, power-recovered base: the specification's limits for the hardened tile, as for Release 1.0, and its power target.
# Its port budgets are derived from the block's in the specification.
# The outline and pins are those of the Release 1.0 tile, so that the block takes any tile of the 15.0 GBd releases.
kind = "block"
kit = "asap7"
cells = 30000                     # twice the 15,000 of the first synthesis at six test angles

[limits]
ir_drop_pct = 0.5                 # tile share of the 2% rail budget; the block holds 1.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[[goal]]
figure = "die_area_um2"
max = 3838.0                      # outline fixed at RTL freeze: 197.424 um x 19.44 um

# The workload of Release 1.4 as plusargs, so that it reads the locked stimulus under tests/cases, over the
# whole run at TT in the functional mode.
[power]
workload = "+case=tile_random"
mode = "func"
corner = "TT"
from_ns = 0.0

[[goal]]
figure = "workload_ns"
min = 1500.0                      # 1,500 cycles of the case take 1,600 ns, so a window that cuts 7% off fails

[[goal]]
figure = "power_mw"
max = 10.25                       # about 10% below the 11.41 mW of Release 1.4 at TT
