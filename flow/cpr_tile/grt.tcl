source flow/cpr_tile/setup.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use
free_scan_enable scan_en
set_routing_layers -signal $routing_layers -clock $clock_layers

global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# routed wires cost the late paths some 50 ps over the placement's estimate
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

report_clock_tree grt core_clk {SS FF}
report_stage grt
save_stage grt
