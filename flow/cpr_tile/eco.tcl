source flow/cpr_tile/setup.tcl

# setup at the slow corner, hold at the fast one
define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
free_scan_enable scan_en

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage eco
save_stage eco
