include = "signoff/gibli_cpr_16gbd.limits.toml"
design = "build/16gbd/gibli_cpr.json"

[files]
synth = "build/16gbd/gibli_cpr/synth.v"
def = "build/16gbd/gibli_cpr/final.def"
gds = "build/16gbd/gibli_cpr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gibli_cpr_16gbd_func.sdc"]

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
lef = "build/16gbd/cpr_tile/views/cpr_tile.lef"
gds = "build/16gbd/cpr_tile/final.gds"
lib = { slow = "build/16gbd/cpr_tile/views/cpr_tile_SS.lib", typical = "build/16gbd/cpr_tile/views/cpr_tile_TT.lib", fast = "build/16gbd/cpr_tile/views/cpr_tile_FF.lib" }
report = "build/16gbd/signoff/cpr_tile/report.json"

# drop-in: the outline, pins and pin order of the Release 1.1 block
[frozen]
start = "build/eco/gibli_cpr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "either grade's block must drop into the same chip floorplan, so the 16.0 GBd block is placed and routed anew inside the Release 1.1 block's outline and pins"
