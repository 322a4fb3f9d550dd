source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# 532 x 0.432 um by 88 rows; the outer rows stay empty, since rails on the die's edge get no vias
set die {0 0 229.824 23.76}
set core {0 0.27 229.824 23.49}
set routing_layers M1-M5
set density 0.70

set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
set scan_chain_limit 1000
set scan_strip 10.0
set scan_buffer BUFx2_ASAP7_75t_R

set west_ports {sym_* err_*}
set east_ports {dm_*}
set north_ports {theta* off_* choice_* pd_* distance* clk_en in_valid rst_n scan_*}
