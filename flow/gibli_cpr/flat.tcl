source flow/gibli_cpr/settings.tcl

# the tiles as their own routed netlists and parasitics, so that the clock is seen down to every flop
set corner $::env(FLAT_CORNER)
read_kit_liberty $corner $layout_vts
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $build/final.v
link_design $top
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
foreach tile [get_cells -filter "ref_name == cpr_tile" *] {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set top_pins {}
set tile_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_tile* [get_full_name $pin]]} { lappend tile_pins $pin } else { lappend top_pins $pin }
}
# skew is the spread of the late latencies, and the early ones add the derates' share
set lines {}
foreach {level pins} [list top $top_pins tiles $tile_pins all [concat $top_pins $tile_pins]] {
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  lappend lines [format "%s: %d registers, late latency %.1f to %.1f ps, skew %.1f ps, early from %.1f ps, with derates %.1f ps" \
    $level [llength $pins] $first $last [expr {$last - $first}] $earliest [expr {$last - $earliest}]]
}
lappend lines [format "setup slack %.1f ps, hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set file [open $build/reports/flat_$corner.rpt w]
puts $file [join $lines \n]
report_clock_skew -clock core_clk -digits 1 >> $build/reports/flat_$corner.rpt
report_clock_skew -hold -clock core_clk -digits 1 >> $build/reports/flat_$corner.rpt
close $file
puts [join $lines \n]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build/reports/flat_$corner.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $build/reports/flat_$corner.hold.rpt
