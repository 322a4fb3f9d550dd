include = "signoff/cpr_tile_low_power.limits.toml"
design = "designs/cpr_tile.json"

[files]
synth = "build/low_power/layout/cpr_tile/synth.v"
def = "build/low_power/cpr_tile/final.def"
gds = "build/low_power/cpr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["theta[0]", "theta[1]", "theta[2]", "theta[3]", "theta[4]"]
reason = "sincos rounds the phase to its top 11 bits, (p + 32) >> 6, so the five lowest bits never reach the table"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are made in the layout"

# port budgets of the tile, derived from the block's
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.530]
load_ff = 10

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.480]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# drop-in: a new layout in place of the routed Release 1.3 tile
[frozen]
start = "build/released/c3093e7/build/spare/cpr_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile is laid out anew and takes the place of the Release 1.3 tile in the block, so its ports, pin shapes, pin order and outline stay those of the routed Release 1.3 tile, rebuilt from commit c3093e7"
