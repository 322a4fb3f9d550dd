source flow/common/kit.tcl

# leakage of one level at one corner; it needs no activity, and a macro's view carries none
set vts $::env(LAYOUT_VT)
read_kit_lef $vts
foreach view $::env(MACRO_VIEWS) { read_lef $view.lef }
read_kit_liberty $::env(CORNER) $vts
foreach view $::env(MACRO_VIEWS) { read_liberty ${view}_$::env(CORNER).lib }
read_def $::env(LEAKAGE_DEF)

set total 0.0
set cells 0
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq ""} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 2]}]
  incr cells
}
if {!$cells} { error "no cell with a Liberty view in $::env(LEAKAGE_DEF)" }
puts [format "leakage %s %s: %.3f uW over %d cells" $::env(LEAKAGE_DEF) $::env(CORNER) [expr {$total * 1e6}] $cells]
