proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
  }
  return [list $cells $area]
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area - [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    }
  }
  return $area
}

proc vt_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  return $counts
}

# figures of a stage, a line each
proc report_stage {name} {
  global build
  lassign [cell_area_um2] cells area
  set core [core_area_um2]
  set lines [list "cells $cells"]
  lappend lines [format "cell_area_um2 %.1f" $area]
  lappend lines [format "core_area_um2 %.1f" $core]
  lappend lines [format "utilization %.3f" [expr {$area / $core}]]
  set vts [vt_counts]
  dict for {vt count} $vts { lappend lines [format "vt_%s %.3f" $vt [expr {double($count) / $cells}]] }
  lappend lines "scan_flops [llength [scan_flops]]"
  if {[llength [all_clocks]]} {
    lappend lines [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
    lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    lappend lines [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
    lappend lines [format "hold_slack_ps %.1f" [sta::worst_slack -min]]
  }
  set file [open $build/reports/$name.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  # the leakiest flavour stays under a quarter of the cells
  if {[dict exists $vts SL] && [dict get $vts SL] > 0.25 * $cells} {
    error "$name: [dict get $vts SL] of $cells cells are SLVT"
  }

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $build/reports/$name.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.limits.rpt
}

# instances whose supply pins reach no net
proc count_open_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 20} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  return $open
}

# latency and skew of a built tree at each corner, and what stands between the clock port and its root gate
proc report_clock_tree {name clock corners} {
  global build
  set gate [root_clock_gate $clock]
  set path {}
  set iterm [$gate findITerm CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path [[$inst getMaster] getName]
    set iterm [lindex [lmap input [$inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0]
  }
  set line "root gate [$gate getName] after [llength $path] cells: [join $path { }]"
  puts $line

  set file [open $build/reports/$name.clock.rpt w]
  puts $file $line
  foreach corner $corners {
    with_output_to_variable latency { report_clock_latency -clock $clock -corner $corner -digits 1 }
    with_output_to_variable setup { report_clock_skew -clock $clock -corner $corner -digits 1 }
    with_output_to_variable hold { report_clock_skew -hold -clock $clock -corner $corner -digits 1 }
    puts $file "\n$corner\n$latency\n$setup\n$hold"
  }
  close $file
}
