source flow/gibli_cpr/settings.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
free_scan_enable scan_en

# the kit's technology LEF states no antenna rules, so this count is zero by construction
set antennas [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "antenna violations $antennas"

# fillers only, no decaps, since cells added after routing must not reach the wires
set fillers [kit_fillers $layout_vts]
filler_placement $fillers
global_connect
check_placement
set open [count_open_supply_pins]
if {$open} { error "$open supply pins reach no net" }

# the router's patches stay only in what is written ahead of extraction
save_stage final
write_verilog -remove_cells [concat $fillers $kit_tap] $build/final.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_clock_tree final core_clk {SS FF}
report_stage final
