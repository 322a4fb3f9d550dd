include = "signoff/gibli_cpr.limits.toml"
design = "designs/gibli_cpr.json"

[files]
synth = "build/gibli_cpr/synth.v"
def = "build/gibli_cpr/final.def"
gds = "build/gibli_cpr/final.gds"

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
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_SS.lib", typical = "build/cpr_tile/views/cpr_tile_TT.lib", fast = "build/cpr_tile/views/cpr_tile_FF.lib" }
