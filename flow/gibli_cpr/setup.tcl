source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_view_lefs
read_views SS
read_verilog $build/synth.v
link_design $top
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use

source flow/gibli_cpr/floorplan.tcl
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap -halo_width_x 0.054 -halo_width_y 0.27
scan_swap scan_en
connect_gate_tests scan_en
report_stage floorplan
save_stage floorplan

source flow/gibli_cpr/pdn.tcl
save_stage pdn
