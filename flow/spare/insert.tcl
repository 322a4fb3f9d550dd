if {$::env(LEVEL) eq "cpr_tile"} {
  source flow/cpr_tile/setup.tcl
} else {
  source flow/gibli_cpr/settings.tcl
}
source $build/spare_grid.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $spare_start
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
free_scan_enable scan_en
if {$top eq "cpr_tile"} {
  set_routing_layers -signal $routing_layers -clock $clock_layers
} else {
  block_layers
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the signed-off cells stay where they are; only fill gives way
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# modules: a tie cell drives every spare input, every spare output stays open
set spares {}
set index 0
foreach anchor $spare_anchors {
  lassign $anchor x y
  set module [format spare_%02d $index]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${module}_tie]
  set net [odb::dbNet_create $block ${module}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set cells [list $tie]
  set count 0
  foreach master_name $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set kind [string tolower [regsub {_ASAP7_75t_.*$} $master_name {}]]
    set inst [odb::dbInst_create $block $master ${module}_${kind}_$count]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    lappend cells $inst
    incr count
  }
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set left [expr {round($x * $dbu) - $width / 2}]
  foreach cell $cells {
    $cell setLocation $left [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set left [expr {$left + [[$cell getMaster] getWidth]}]
    lappend spares $cell
  }
  incr index
}
puts "spares: [llength $spare_anchors] modules, [llength $spares] cells with their ties"

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
foreach cell $spares { $cell setDoNotTouch 1 }
global_connect

# how far legalisation took each cell from its anchor
set farthest 0
set report [open $build/reports/spares.txt w]
foreach cell $spares {
  regexp {^spare_(\d+)_} [$cell getName] -> module
  lassign [lindex $spare_anchors [scan $module %d]] x y
  lassign [$cell getLocation] cx cy
  set distance [expr {(abs($cx - $x * $dbu) + abs($cy - $y * $dbu)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts $report [format "%s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
close $report
puts [format "spares: legalisation moved a cell at most %.2f um from its anchor" $farthest]

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
save_stage route
