name,figure,value
cpr_tile,cell_area_um2,2365.42
cpr_tile,core_area_um2,3731.31
cpr_tile,die_area_um2,3837.92
cpr_tile,excepted_endpoints,0
cpr_tile,exceptions,2
cpr_tile,hold_slack_ns,0.006754
cpr_tile,period_ns,1.0667
cpr_tile,power_mw,11.4121
cpr_tile,setup_slack_ns,0.040007
cpr_tile,synth_cells,14735
cpr_tile,timed_endpoints,8258
cpr_tile,wire_length_um,65992.8
