source flow/cpr_tile/setup.tcl
load_stage pdn
set_dont_use $kit_dont_use

free_scan_enable scan_en

# pins by edge, the clock at the middle of the control edge
set top_edge [lindex $die 3]
set middle [snap_to_track M5 [expr {[lindex $die 2] / 2}]]
place_pin -pin_name core_clk -layer M5 -location [list $middle $top_edge] -pin_size {0.024 0.2} -force_to_die_boundary
set scan_x $scan_pin_start
foreach pair $scan_ports {
  foreach name $pair {
    place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $scan_x] $top_edge] -pin_size {0.024 0.2} \
      -force_to_die_boundary
    set scan_x [expr {$scan_x + $scan_pin_step}]
  }
}

# the root clock gate sits under the clock pin, so that the whole tree hangs below it
set root_gate [root_clock_gate core_clk]
puts "root clock gate [$root_gate getName] at [place_in_top_row $root_gate $middle]"

set_io_pin_constraint -pin_names [ports_matching $west_ports] -region left:*
set_io_pin_constraint -pin_names [ports_matching $east_ports] -region right:*
set_io_pin_constraint -pin_names [ports_matching $north_ports] -region top:*

# a first placement to lay the chains along, then the other pins and the timed one
global_placement -skip_io -density $density
scan_stitch $scan_ports $scan_chain_limit $scan_strip $scan_buffer
global_connect
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -density $density
save_stage global

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

report_stage place
save_stage place
