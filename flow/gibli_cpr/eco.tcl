source flow/gibli_cpr/settings.tcl

# setup at the slow corner, hold at the fast one
define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use
block_layers
free_scan_enable scan_en

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_clock_tree eco core_clk {SS FF}
report_stage eco
save_stage eco
