source flow/cpr_tile/setup.tcl

read_view_lefs
read_views SS
read_verilog $build/synth.v
link_design $top
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use

initialize_floorplan -die_area $die -core_area $core -site $kit_site
make_kit_tracks
set_routing_layers -signal $routing_layers -clock $routing_layers

tapcell -distance $kit_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap

scan_swap scan_en
connect_gate_tests scan_en

report_stage floorplan
save_stage floorplan
