source flow/common/kit.tcl
source flow/common/stage.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

read_views $corner
read_db $build/$stage.odb
read_sdc $::env(VIEW_SDC)
set_kit_rc

# one view serves both modes, so the scan arcs stay in it and the top holds scan_en itself
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
