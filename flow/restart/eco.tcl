source flow/gibli_cpr/settings.tcl

define_corners SS FF
read_views SS 1
read_views FF 1
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
block_layers
free_scan_enable scan_en
source $build/eco_map.tcl

set block [ord::get_db_block]
set touched {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the routed block" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[find_iterm $inst $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# a new net is made once; a net of the start must exist
proc change_net {name} {
  global eco_new_nets
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$name ni $eco_new_nets} { error "no net $name in the routed block" }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare is taken only while every input sits on its module's tie net, so a spare that an
# earlier change used is never taken twice.
proc take_spare {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match *_tie_lo [[$iterm getNet] getName]]} {
      error "$name/[[$iterm getMTerm] getName] is not tied, the spare is in use"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      error "$name/[[$iterm getMTerm] getName] drives a net, the spare is in use"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

proc connect_spare {inst pins} {
  foreach {pin name} $pins {
    set iterm [find_iterm $inst $pin]
    set net [change_net $name]
    if {[$iterm getNet] ne "NULL"} { reconnect $iterm $net } else { $iterm connect $net; touch $net }
  }
}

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

proc chain_lengths {} {
  global scan_ports scan_chain_limit
  set block [ord::get_db_block]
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
  return $lengths
}

# the start, before any edit
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "restart: start chains [join [chain_lengths] { }] flops"
global_route -start_incremental

# spare gates
set used {}
foreach entry $eco_gates {
  lassign $entry name pins
  set inst [take_spare $name]
  connect_spare $inst $pins
  lappend used $inst
}

# load pins of the start that the change drives
foreach entry $eco_moves {
  lassign $entry name pin old new
  set iterm [find_iterm [find_inst $name] $pin]
  if {[[$iterm getNet] getName] ne $old} { error "$name/$pin is not on $old" }
  reconnect $iterm [change_net $new]
}

# The spare flop takes its partner's clock leaf and scan enable and follows it in its chain.
if {[llength $eco_flop]} {
  lassign $eco_flop name pins partner_name
  set flop [take_spare $name]
  set partner [find_inst $partner_name]
  connect_spare $flop $pins
  reconnect [find_iterm $flop CLK] [pin_net $partner CLK]
  reconnect [find_iterm $flop SE] [pin_net $partner SE]
  set successor [scan_successor [pin_net $partner QN]]
  if {$successor eq {}} { error "$partner_name ends its chain" }
  reconnect [find_iterm $flop SI] [$successor getNet]
  reconnect $successor [pin_net $flop QN]
  lappend used $flop
  puts "restart: $name takes the clock leaf [[pin_net $partner CLK] getName] and scan enable\
    [[pin_net $partner SE] getName] of $partner_name, and follows it in its chain"
}
foreach inst $used { $inst setDoNotTouch 1 }
global_connect

# The edit adds, removes, moves and resizes nothing.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr changed; puts "restart: cell $name added"; continue }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    puts "restart: cell $name changed"
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} { error "the edit changed cells of the start" }
puts "scan chains: [join [chain_lengths] { }] flops"

# flops on a clock, which the chains must hold; the free spare flops are tied off it
set clocked 0
foreach inst [scan_flops] {
  if {![string match *_tie_lo [[pin_net $inst CLK] getName]]} { incr clocked }
}
puts "scan_flops $clocked"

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
puts "restart: [dict size $touched] nets touched, $rerouted of them had wires"
set record [open $build/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $record $name }
close $record

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set spare_pins [get_pins -of_objects [get_cells [lmap inst $used { $inst getName }]]]
report_checks -through $spare_pins -path_delay max -format end -group_path_count 10
report_checks -through $spare_pins -path_delay min -format end -group_path_count 10

detailed_route -output_drc $build/reports/route.drc.rpt -verbose 1
save_stage route
