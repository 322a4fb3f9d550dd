source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set routing_layers M1-M7
set density 0.65

# the tiles carry chains 0 to 47 on their own pins
set scan_ports {{scan_in[48] scan_out[48]} {scan_in[49] scan_out[49]} {scan_in[50] scan_out[50]} {scan_in[51] scan_out[51]}}
set scan_chain_limit 1000
set scan_strip 10.0
set scan_buffer BUFx2_ASAP7_75t_R

load_stage pdn
set_dont_use $kit_dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers

free_scan_enable scan_en

# a first placement to lay the chains along, then the timed one
global_placement -density $density
scan_stitch $scan_ports $scan_chain_limit $scan_strip $scan_buffer
global_connect
global_placement -timing_driven -density $density
save_stage global

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

report_stage place
save_stage place
