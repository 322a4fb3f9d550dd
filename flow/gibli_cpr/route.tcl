source flow/gibli_cpr/settings.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
free_scan_enable scan_en

detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1

save_stage route
