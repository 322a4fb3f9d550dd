include = "signoff/gibli_cpr_low_power.limits.toml"
design = "designs/gibli_cpr.json"

[files]
synth = "build/low_power/layout/gibli_cpr/synth.v"
def = "build/low_power/gibli_cpr/final.def"
gds = "build/low_power/gibli_cpr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gibli_cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gibli_cpr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the top's chains are made in the layout"

[[macro]]
name = "cpr_tile"
lef = "build/low_power/cpr_tile/views/cpr_tile.lef"
gds = "build/low_power/cpr_tile/final.gds"
lib = { slow = "build/low_power/cpr_tile/views/cpr_tile_SS.lib", typical = "build/low_power/cpr_tile/views/cpr_tile_TT.lib", fast = "build/low_power/cpr_tile/views/cpr_tile_FF.lib" }
report = "build/low_power/signoff/cpr_tile/report.json"

# drop-in: a new layout in place of the routed Release 1.3 block
[frozen]
start = "build/released/c3093e7/build/spare/gibli_cpr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is laid out anew and takes the place of the Release 1.4 block in the chip, so its ports, pin shapes, pin order and outline stay those of the routed Release 1.3 block, which Release 1.4 kept, rebuilt from commit c3093e7"
