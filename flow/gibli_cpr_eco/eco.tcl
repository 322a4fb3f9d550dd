source flow/gibli_cpr/settings.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
set_dont_use $kit_dont_use
block_layers
free_scan_enable scan_en
source $build/cone.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the routed block" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# the start, before any edit
remove_fillers
set start_names {}
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }
global_route -start_incremental

# old cones of the changed registers that stay
set old_cone {}
set frontier {}
foreach entry $eco_kept_registers {
  lassign $entry name data
  lappend frontier [pin_net [find_inst $name] D]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential $inst] || [dict exists $old_cone [$inst getName]]} continue
      dict set old_cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set frontier $next
}
puts "eco: old cones hold [dict size $old_cone] cells"

# nets of the new cones: boundary nets resolve to what drives them in the block, the rest are made
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master data partner
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict set new_flops $name [list $flop $data [find_inst $partner]]
}

proc eco_net {name} {
  global eco_boundary eco_prefix new_flops block
  if {[dict exists $eco_boundary $name]} {
    lassign [dict get $eco_boundary $name] kind owner pin
    switch $kind {
      register { return [pin_net [find_inst $owner] $pin] }
      new {
        set flop [lindex [dict get $new_flops $owner] 0]
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $eco_prefix$name]
          [$flop findITerm $pin] connect $net
        }
        return $net
      }
      port {
        # the port's own buffer drives the logic
        set net [[$block findBTerm $owner] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
          set buffer [[lindex $loads 0] getInst]
          if {[string match BUF* [[$buffer getMaster] getName]]} { return [pin_net $buffer Y] }
        }
        return $net
      }
    }
    error "unknown boundary kind $kind"
  }
  set net [$block findNet $eco_prefix$name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $eco_prefix$name] }
  return $net
}

# new cells
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot make $name of $master" }
  foreach {pin net} $pins {
    set net [eco_net $net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
}

# changed registers take their new data input
foreach entry $eco_kept_registers {
  lassign $entry name data
  reconnect [[find_inst $name] findITerm D] [eco_net $data]
}

# new flops share their partner's clock leaf and scan enable, and follow it in its chain
# the next scan input behind a net, through buffers, or {} where the net reaches a scan output
proc scan_successor {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return {} }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend next [pin_net $inst Y] }
      }
    }
    set frontier $next
  }
  error "no scan successor behind [$net getName]"
}

dict for {name entry} $new_flops {
  lassign $entry flop data partner
  [$flop findITerm D] connect [eco_net $data]
  touch [pin_net $flop D]
  [$flop findITerm CLK] connect [pin_net $partner CLK]
  [$flop findITerm SE] connect [pin_net $partner SE]
  if {[[$flop findITerm QN] getNet] eq "NULL"} {
    [$flop findITerm QN] connect [odb::dbNet_create $block $eco_prefix[string map {. _ [ _ ] _ $ _} $name]_QN]
  }
  set successor [scan_successor [pin_net $partner QN]]
  if {$successor eq {}} { error "[$partner getName] ends its chain" }
  reconnect [$flop findITerm SI] [$successor getNet]
  reconnect $successor [pin_net $flop QN]
  lassign [$partner getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend new_insts $flop
  touch [pin_net $flop D]
  touch [pin_net $flop CLK]
  touch [pin_net $flop SE]
}

# dead cells of the old cones
set removed 0
set removed_names {}
set dead 1
while {$dead} {
  set dead 0
  dict for {name inst} $old_cone {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      touch $net
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    lappend removed_names $name
    incr removed
    set dead 1
  }
}
puts "eco: removed $removed cells, added [llength $new_insts]"

# the top's chains as they now run, from each scan input to its output buffer
set lengths {}
foreach ports $scan_ports {
  lassign $ports in out
  set iterm [scan_successor [[$block findBTerm $in] getNet]]
  set length 0
  while {$iterm ne {}} {
    incr length
    if {$length > $scan_chain_limit} { error "the chain from $in does not end" }
    set iterm [scan_successor [pin_net [$iterm getInst] QN]]
  }
  lappend lengths $length
}
puts "scan chains: [join $lengths { }] flops"

# first places: the mean of the pins that each new cell reaches, three rounds
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set location($inst) {}
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst [array names location] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} continue
        if {[info exists location($owner)]} {
          if {![llength $location($owner)]} continue
          lassign $location($owner) x y
        } else {
          lassign [$owner getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set location($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst [array names location] {
  if {![llength $location($inst)]} { error "[$inst getName] reaches no placed cell" }
  $inst setLocation {*}$location($inst)
  $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
proc place_new_cells {new_names} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}

set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
place_new_cells $new_names
set moved 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  if {[info exists location($inst)]} {
    lassign $location($inst) x0 y0
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
  }
}
puts [format "eco: legalization moved a new cell at most %.2f um" [expr {double($moved) / $dbu}]]

# The copied cones come from synthesis without the layout's repair, so they are repaired here
# with every other cell and net held, which keeps the rest of the block as it was routed.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![string match $eco_prefix* [$net getName]]} { $net setDoNotTouch 1 }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set new_insts {}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
    lappend new_insts $inst
  }
}
place_new_cells $new_names
global_connect

puts "eco: [llength $new_insts] cells added in all"

# the record of the edit, for the frozen comparison and the run record
set record [open $build/reports/eco_cells.txt w]
foreach name [lsort $removed_names] { puts $record "removed $name" }
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match SDF* $master] ? "flop" : "cell"}]
  puts $record "added $kind [$inst getName] $master"
}
close $record
report_stage eco
save_stage placed

# the nets whose pins changed are routed again, the rest keep their wires
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"
set record [open $build/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $record $name }
close $record

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -format end -group_path_count 5
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay min -format end -group_path_count 5

detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
save_stage route
