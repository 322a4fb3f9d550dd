# power of a saved stage at the activity of a test run, which the router plays on the stage's netlist
source flow/common/kit.tcl

set vts $::env(LAYOUT_VT)
read_kit_liberty TT $vts
foreach view $::env(MACRO_VIEWS) { read_liberty ${view}_TT.lib }
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_kit_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$::env(ESTIMATE_PORTS) ne ""} { source $::env(ESTIMATE_PORTS) }

report_power_profile -input_vcd $::env(ESTIMATE_VCD) -scope $::env(ESTIMATE_SCOPE)
report_power -digits 4
