source flow/gibli_cpr/settings.tcl

load_stage pdn
set_dont_use $kit_dont_use
block_layers

free_scan_enable scan_en

# a first placement to lay the chains along, then the timed one
global_placement -density $density
scan_stitch $scan_ports $scan_chain_limit $scan_strip $scan_buffer
global_connect
global_placement -timing_driven -density $density
save_stage global

# sign-off wants a buffer at every port, and the slot ports would else meet the tile pins bare
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

report_stage place
save_stage place
