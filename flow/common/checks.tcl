source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
set mode $::env(CHECK_MODE)
set stage $::env(CHECK_STAGE)
read_views SS
read_db $build/$stage.odb
read_sdc $::env(CHECK_SDC)
set_kit_rc

set report $build/reports/$stage.check_$mode.rpt
check_setup -verbose > $report
set file [open $report]
set problems [lsearch -all -inline [split [read $file] \n] Warning:*]
close $file
foreach line $problems { puts "$mode: $line" }

set open [count_open_supply_pins]
if {$open} { puts "$mode: $open supply pins reach no net" }

if {[llength $problems] || $open} { exit 1 }
puts "$mode: constraints and supply pins clean"
