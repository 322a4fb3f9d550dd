source flow/cpr_tile/setup.tcl
load_stage place
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
free_scan_enable scan_en

# the tree is routed on M4 and M5, so its estimate takes M5's lower resistance
set_wire_rc -clock -layer M5

# the tree stays balanced rather than skewed for slack, and no gate is copied, so the root gate
# stays the one root of the gated tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tree_options $clock_max_skew]

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable scan_en

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_clock_tree cts core_clk default
report_stage cts
save_stage cts
