source flow/common/kit.tcl

set level $::env(LEVEL)
set vts $::env(LAYOUT_VT)
set views $::env(MACRO_VIEWS)
set vcd $::env(POWER_VCD)
set report $::env(POWER_REPORT)
set_thread_count $::env(THREADS)

read_kit_lef $vts
foreach view $views { read_lef $view.lef }
read_kit_liberty TT $vts
foreach view $views { read_liberty ${view}_TT.lib }
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_kit_rc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# pins on a net whose activity was not read from the dump
proc unread_pins {} {
  set unread 0
  set connected 0
  foreach pin [get_pins *] {
    # an open pin reads as NULL in the router's timer, and as empty in OpenSTA
    if {[get_property $pin net] in {"" NULL}} continue
    incr connected
    if {[lindex [get_property $pin activity] 2] ne "vcd"} { incr unread }
  }
  return [list $unread $connected]
}

# a report for each copy of the level in the dump, since every tile has its own activity
set file [open $report w]
close $file
foreach scope $::env(POWER_SCOPES) {
  read_vcd {*}$::env(POWER_VCD_OPTIONS) -scope $scope $vcd
  lassign [unread_pins] unread connected
  set file [open $report a]
  puts $file "scope $scope"
  puts $file "unread pins $unread of $connected"
  close $file
  report_power -digits 4 >> $report
}
