proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# every DFFHQNxN goes to its SDFHxN twin under the same name, with SI on its own D net
# so that the flop keeps its function until the chains are stitched
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SI] connect [dict get $nets D]
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} { error "$left flops have no scan twin" }
  puts "scan swap: $swapped flops"
  return $swapped
}

proc connect_gate_tests {scan_enable} {
  set enable [port_net $scan_enable]
  set moved 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test [$inst findITerm SE]
    if {[$test getNet] eq $enable} continue
    $test disconnect
    $test connect $enable
    incr moved
  }
  puts "clock gates: $gates, test enable moved to $scan_enable on $moved"
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "port $name has no pin shape: place the scan pins before stitching"
}

# flops in x-order of a column walk, each column of the given width taken in a serpentine
proc serpentine {items width reverse} {
  set walk {}
  foreach item $items {
    lassign $item x y inst
    set column [expr {$x / $width}]
    if {$reverse} { set column [expr {-$column}] }
    lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  return [lmap item $walk { lindex $item 2 }]
}

proc nearest_item {items point} {
  lassign $point px py
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign $item x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# chains follow the placement: each takes a horizontal band of flops, runs away from its
# pins through the upper half of the band and back through the lower half, column by
# column, and starts and ends on the flops nearest its own pins; QN feeds the next SI,
# so every chain inverts at each flop
proc scan_stitch {ports max_length strip buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops]
  set count [llength $flops]
  set chains [llength $ports]
  if {$count > $chains * $max_length} {
    error "$count scan flops do not fit $chains chains of $max_length"
  }

  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set width [expr {round($strip * $dbu)}]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]

  set dead {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $ports $chain] in out
    set in_pin [port_center $in]
    set out_pin [port_center $out]
    set band [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    set first_item [nearest_item $band $in_pin]
    set first [lindex $band $first_item 2]
    set band [lreplace $band $first_item $first_item]
    set last_item [nearest_item $band $out_pin]
    set last [lindex $band $last_item 2]
    set band [lreplace $band $last_item $last_item]

    set half [expr {[llength $band] / 2}]
    set eastward [expr {[lindex $in_pin 0] < $middle}]
    set walk [concat [list $first] \
      [serpentine [lrange $band $half end] $width [expr {!$eastward}]] \
      [serpentine [lrange $band 0 [expr {$half - 1}]] $width $eastward] \
      [list $last]]

    set previous [port_net $in]
    foreach inst $walk {
      set scan [$inst findITerm SI]
      $scan disconnect
      $scan connect $previous
      set previous [output_net $inst QN]
    }

    set port [port_net $out]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dead [$iterm getInst]
        $iterm disconnect
      }
    }
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer_$chain]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $port
    lassign [$last getLocation] x y
    $drive setLocation $x $y
    $drive setPlacementStatus PLACED
    lappend lengths [llength $walk]
  }

  # the ties and buffers that held the scan outputs low in the netlist
  while {[llength $dead]} {
    set next {}
    foreach inst [lsort -unique $dead] {
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set loaded 1 }
      }
      if {$loaded} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend next [$other getInst] }
          }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
    }
    set dead $next
  }
  puts "scan chains: [join $lengths { }] flops"
  return $lengths
}

# the enable is left free in the layout so that its tree and the shift paths get repaired;
# it switches only between shift and capture, so its own paths get the shift clock's time
proc free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
  set_multicycle_path -setup 9 -from [get_ports $port]
  set_multicycle_path -hold 8 -from [get_ports $port]
}
