# options of the router's own for the power-recovered base, whose stage scripts are the released ones
source tools/layout.tcl

# Placement, the clock tree and every repair price the power of the level's test run. The price
# ends with each session, so it is set again each time a stage reads its constraints.
proc price_power {args} {
  set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
  set_opt_config -area_per_power $::env(POWER_AREA_PRICE) -spend_slack 1
}

if {[info exists ::env(POWER_TEST_VCD)]} {
  trace add execution read_sdc leave price_power
}

# Hold on the extracted parasitics of the routed block, mended in rounds that route and extract
# again, and setup held at its margin; design repair stays off as in the global route stage.
proc repair_routed_hold {setup_margin hold_margin} {
  global kit
  repair_routed_timing -skip_design -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
}
