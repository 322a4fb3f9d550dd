include = "signoff/gibli_cpr_spare.limits.toml"
design = "build/eco/gibli_cpr.json"

[files]
synth = "build/eco/gibli_cpr/synth.v"
def = "build/spare/gibli_cpr/final.def"
gds = "build/spare/gibli_cpr/final.gds"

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
lef = "build/spare/cpr_tile/views/cpr_tile.lef"
gds = "build/spare/cpr_tile/final.gds"
lib = { slow = "build/spare/cpr_tile/views/cpr_tile_SS.lib", typical = "build/spare/cpr_tile/views/cpr_tile_TT.lib", fast = "build/spare/cpr_tile/views/cpr_tile_FF.lib" }
report = "build/spare/signoff/cpr_tile/report.json"

# drop-in: the routed Release 1.1 block with its spares inserted into the fill
[frozen]
start = "build/eco/gibli_cpr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare modules and their tie cells are added into the fill of the signed-off block, which is placed again around them; every signed-off cell, its place, its connections and the clock tree stay, and the tiles are the tiles with spares in the same outline and pins"
