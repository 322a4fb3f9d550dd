source flow/gibli_cpr/settings.tcl
source flow/gibli_cpr/clock.tcl

load_stage place
set_dont_use $kit_dont_use
block_layers
free_scan_enable scan_en
set block [ord::get_db_block]
set tile_view [lindex $macro_views 0]_SS.lib

# The tiles' clock pins are taken off for the tree builder's run and get a planned tree
# afterwards, because the builder hangs up to six tiles on one leaf.
set tile_pins [tile_clock_pins]
set tile_terms [lmap pin $tile_pins { sta::sta_to_db_pin $pin }]
foreach term $tile_terms { $term disconnect }

# registers and the datapath's gate
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tree_options $clock_max_skew]

# trunk from the port to the middle of the band, where the builder's root is moved
set port_net [[$block findBTerm core_clk] getNet]
set register_root [[lindex [$port_net getITerms] 0] getInst]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
lassign [row_spot $centre_x $centre_y [[$register_root getMaster] getName]] x y
$register_root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
set root_pin [get_pins -of_objects [get_cells [$register_root getName]] -filter "direction == input"]
lassign [port_center core_clk] port_x port_y
insert_buffer -buffer_cell $clock_root_buffer -load_pins $root_pin \
  -location [row_spot [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y $clock_root_buffer] \
  -buffer_name clock_trunk -net_name clock_trunk
set root_input [lindex [lmap term [$register_root getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
set trunk [$root_input getNet]

# tiles
foreach term $tile_terms { $term connect $trunk }
tile_clock_tree $tile_pins clock_tile

# The registers wait for the tiles' own insertion delay, by buffers ahead of the builder's root.
set delays 0
set step 20.0
while {1} {
  estimate_parasitics -placement
  set balance [clock_balance $tile_view]
  set late [expr {[dict get $balance aim] - [dict get $balance register_median]}]
  if {$late < $step / 2 || $delays >= 40} break
  set before [dict get $balance register_median]
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_pin \
    -location [row_spot $centre_x $centre_y $clock_delay_buffer] -buffer_name clock_delay -net_name clock_delay
  incr delays
  estimate_parasitics -placement
  set step [expr {max(1.0, [dict get [clock_balance $tile_view] register_median] - $before)}]
}
puts "clock: $delays delay buffers ahead of the registers' tree"

# the planned cells stay as they are through repair
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tile|delay)} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
detailed_placement
check_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable scan_en

estimate_parasitics -placement
report_clock_balance cts $tile_view
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_clock_tree cts core_clk default
report_stage cts
save_stage cts
