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
