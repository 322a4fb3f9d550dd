# Gibli-CPR tile with spare cells: the specification's limits for the hardened tile, as for Release 1.0.
# Its port budgets are derived from the block's in the specification.
# The outline and pins are those of the Release 1.0 tile, so that the block takes either tile unchanged.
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
