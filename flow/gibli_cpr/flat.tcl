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

# spare flops are tied off the clock and have no arrival, so they stay out of latency and skew
set top_pins {}
set tile_pins {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || [string match -nocase *inf* $late]} {
    incr unclocked
    continue
  }
  if {[string match u_tile* [get_full_name $pin]]} { lappend tile_pins $pin } else { lappend top_pins $pin }
}
puts "registers without a clock arrival: $unclocked"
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

# cross-level paths, from the top's registers and inputs into the tiles' registers and back out
set top_ends [all_outputs]
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_tile* [get_full_name $pin]]} { lappend tile_ends $pin } else { lappend top_ends $pin }
}
set cross {}
foreach {group from to} [list "top to tile" [concat $top_pins [all_inputs -no_clocks]] $tile_ends \
  "tile to top" $tile_pins $top_ends] {
  set slacks {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay]
    if {[llength $ends]} {
      lappend slacks [format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
    } else {
      # no path leaves no number, so that the check fails on the line
      lappend slacks none
    }
    with_output_to_variable path {
      report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -digits 1
    }
    append cross "$group, $check at $corner\n[string trim $path]\n\n"
  }
  lappend lines [format "%s: setup slack %s ps, hold slack %s ps" $group {*}$slacks]
}
set file [open $build/reports/flat_$corner.cross.rpt w]
puts -nonewline $file $cross
close $file

# the skew reports are appended by the timer itself, so the lines must be on disk first
set file [open $build/reports/flat_$corner.rpt w]
puts $file [join $lines \n]
close $file
report_clock_skew -clock core_clk -digits 1 >> $build/reports/flat_$corner.rpt
report_clock_skew -hold -clock core_clk -digits 1 >> $build/reports/flat_$corner.rpt
puts [join $lines \n]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $build/reports/flat_$corner.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $build/reports/flat_$corner.hold.rpt
