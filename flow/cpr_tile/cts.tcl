source flow/cpr_tile/setup.tcl
load_stage place
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers
free_scan_enable scan_en

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable scan_en

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage cts
save_stage cts
