source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# router wires on M1, next to the cells' own pins, break the kit's V0 width rule, as in the tile
set routing_layers M2-M7
set clock_layers M4-M7
set density 0.65

# the nets between the band and the tiles cross the tiles on M6 and M7, the only layers free
# there, so estimates take those layers and not the kit's average of the lower ones
set wire_layers {M6 M7}

set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_max_skew 30
set setup_margin 10
set hold_margin 5

# the tiles carry chains 0 to 47 on their own pins
set scan_ports {{scan_in[48] scan_out[48]} {scan_in[49] scan_out[49]} {scan_in[50] scan_out[50]} {scan_in[51] scan_out[51]}}
set scan_chain_limit 1000
set scan_strip 10.0
set scan_buffer BUFx2_ASAP7_75t_R

proc block_layers {} {
  global routing_layers clock_layers wire_layers
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_wire_rc -signal -layers $wire_layers
  set_wire_rc -clock -layers $wire_layers
}
