source flow/common/kit.tcl
source flow/common/stage.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

read_views $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_kit_rc
set_propagated_clock [all_clocks]

# one view serves both modes, so the scan arcs stay in it and the top holds scan_en itself
unset_case_analysis [get_ports scan_en]

# the extraction rules hold a single model, so the slow corner's SPEF serves the others;
# views of an unrouted stage, which only the landing checks use, take the placement's estimate
if {$stage ne "final"} {
  estimate_parasitics -placement
} else {
  if {$corner eq "SS"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $views/$top.spef
  }
  read_spef $views/$top.spef
}

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [concat [kit_fillers $layout_vts] $kit_tap] $views/$top.v
}
