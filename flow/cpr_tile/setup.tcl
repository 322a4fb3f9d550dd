source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# 457 x 0.432 um by 72 rows; the core stands a site inside the west and east edges and a row
# inside the others, since rails on the die's edge get no vias and become supply pins
set die {0 0 197.424 19.44}
set core {0.054 0.27 197.37 19.17}
set density 0.70

# router wires on M1, next to the cells' own pins, break the kit's V0 width rule
set routing_layers M2-M5
set clock_layers M4-M5

# LVT clock buffers bring the insertion delay at SS from about 400 ps to about 250 ps
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set setup_margin 10
set hold_margin 5

set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
set scan_chain_limit 1000
set scan_strip 10.0
set scan_buffer BUFx2_ASAP7_75t_R

# the scan pins sit at the west end of the control edge, nearest the block's scan ports,
# and clear of the first supply strap at 2.7 um
set scan_pin_start 0.864
set scan_pin_step 0.288

set west_ports {sym_* err_*}
set east_ports {dm_*}
set north_ports {theta* off_* choice_* pd_* distance* clk_en in_valid rst_n scan_en}
