include = "signoff/gibli_cpr_spare.limits.toml"
design = "build/restart/gibli_cpr.json"

[files]
synth = "build/restart/gibli_cpr/synth.v"
def = "build/restart/gibli_cpr/final.def"
gds = "build/restart/gibli_cpr/final.gds"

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

# metal only: the routed Release 1.3 block with spare gates and one spare flop wired in
[frozen]
start = "build/spare/gibli_cpr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_36_sdfhx1_8"]
reason = "the spare flop that holds the armed restart joins a leaf of the free-running clock of the configuration registers, so the clock tree gains that sink; no cell is added, removed, moved or resized"

# targets of the change, derived from its data before the first sign-off (Gibli-CPR run record r24)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 54

# The restart's sign-off draws its mutants from the two modules that the restart changes. The tile
# and the top's other modules are those of Release 1.3, whose sign-off draws over every module.
[[mutants.keep]]
module = "cpr_tile"
reason = "the tile of Release 1.3, unchanged; its own and the spare base's sign-off draw over it"

[[mutants.keep]]
module = "cpr_loop"
reason = "unchanged since Release 1.1; the spare base's sign-off draws over it"

[[mutants.keep]]
module = "cpr_search"
reason = "unchanged since Release 1.0; the spare base's sign-off draws over it"

[[mutants.keep]]
module = "cpr_offsets"
reason = "unchanged since Release 1.0; the spare base's sign-off draws over it"

[[mutants.keep]]
module = "cpr_control"
reason = "unchanged since Release 1.0; the spare base's sign-off draws over it"

[[mutants.keep]]
module = "cpr_clock_gate"
reason = "the kit's clock gate behind its wrapper, unchanged; the spare base's sign-off draws over it"
