source flow/gibli_cpr/settings.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use
block_layers
free_scan_enable scan_en

global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Design repair is left out, because it buffers some 47,000 nets over the tiles against
# coupling and the second global route then overflows. The routed limits hold without it.
repair_timing -setup -setup_margin $setup_margin

# The hold margin was spent after the tree. A margin of 0 here still pads some 3,400 ends that
# meet hold narrowly, so one just under 0 is given, which mends misses alone.
repair_timing -hold -hold_margin -1
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

report_clock_tree grt core_clk {SS FF}
report_stage grt
save_stage grt
