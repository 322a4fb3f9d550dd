source flow/common/kit.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(MACRO_VIEWS)
set_thread_count $::env(THREADS)

read_kit_lef $::env(LAYOUT_VT)
foreach view $views { read_lef $view.lef }
read_kit_liberty $corner $::env(LAYOUT_VT)
foreach view $views { read_liberty ${view}_$corner.lib }
read_verilog $::env(CHECK_NETLIST)
link_design $level
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_kit_rc
read_spef $::env(CHECK_SPEF)

# the views keep the scan arcs, so scan_en is free here too
unset_case_analysis [get_ports scan_en]

# the port budgets count from a register's clock pin, which shares the tree with the
# capture clock, so they give way to plain delays from the clock port and no path
# gets a pessimism credit that the views cannot hold
set clock [lindex [all_clocks] 0]
set clock_port [lindex [get_property $clock sources] 0]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_input_delay -clock $clock $inputs
unset_output_delay -clock $clock $outputs
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc to_ps {seconds} { return [sta::time_sta_ui $seconds] }

# arrival of the clock at its own port, the driving cell's delay included, early and late
proc clock_port_arrival {path_delay} {
  global clock_port
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1]
  if {![llength $ends]} { error "no $path_delay check to find the clock port's arrival" }
  set start [[[lindex $ends 0] target_clk_path] start_path]
  if {[get_full_name [$start pin]] ne [get_full_name $clock_port]} {
    error "the capture clock starts at [get_full_name [$start pin]], not at the clock port"
  }
  return [to_ps [$start arrival]]
}

# clock path from the port to the check, the port's own arrival taken off
proc capture_latency {end} {
  set path [$end target_clk_path]
  return [expr {[to_ps [$path arrival]] - [to_ps [[$path start_path] arrival]]}]
}

# setup or hold constraint of an input against the clock port, the largest over its paths
proc input_constraint {port edge path_delay} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set margin [to_ps [$end margin]]
    set latency [capture_latency $end]
    if {$path_delay eq "max"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# clock-to-output delay from the clock port, the latest or the earliest
proc output_delay {port edge path_delay clock_arrival} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $path_delay -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [expr {[to_ps [[lindex $ends 0] data_arrival_time]] - $clock_arrival}]
}

proc slew {port analysis edge} {
  return [get_property $port slew_${analysis}_$edge]
}

proc value {number} {
  if {$number eq ""} { return - }
  return [format %.3f $number]
}

set lines {}

# checks keep the derates, since a top does not derate a check arc
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    lappend lines [join [list $name setup $edge [value [input_constraint $port $edge max]] \
      [format %.3f [slew $clock_port min rise]] [format %.3f [slew $port max $edge]]] \t]
    lappend lines [join [list $name hold $edge [value [input_constraint $port $edge min]] \
      [format %.3f [slew $clock_port max rise]] [format %.3f [slew $port min $edge]]] \t]
  }
}

# delays go without derates, which a top puts on the model's arcs as on any cell
unset_timing_derate
set early_clock [clock_port_arrival max]
set late_clock [clock_port_arrival min]
foreach port $outputs {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach edge {rise fall} {
    lappend lines [join [list $name late $edge [value [output_delay $port $edge max $late_clock]] \
      [format %.3f [slew $clock_port max rise]] [format %.3f $load]] \t]
    lappend lines [join [list $name early $edge [value [output_delay $port $edge min $early_clock]] \
      [format %.3f [slew $clock_port min rise]] [format %.3f $load]] \t]
  }
}

set file [open $::env(CHECK_TABLE) w]
puts $file [join [list port kind edge value_ps clock_slew_ps index_2] \t]
puts $file [join $lines \n]
close $file
puts "[llength $lines] port quantities of $level at $corner"
