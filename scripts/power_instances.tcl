source flow/common/kit.tcl

set vts $::env(LAYOUT_VT)
set views $::env(MACRO_VIEWS)
set vcd $::env(POWER_VCD)
set out $::env(POWER_TABLES)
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

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# the power command's own groups: a macro first, then a cell whose every output is in the
# clock network, then a register
foreach inst [all_registers -cells] { set register([get_full_name $inst]) 1 }
set cells {}
set groups {}
foreach inst [sta::network_leaf_instances] {
  if {[get_property $inst liberty_cell] eq ""} continue
  lappend cells $inst
  set outputs [get_pins -quiet -of_objects $inst -filter {direction == output}]
  set clocked [llength $outputs]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} { set clocked 0 }
  }
  if {[get_property $inst is_macro]} {
    lappend groups "GROUP macro [plain $inst]"
  } elseif {$clocked} {
    lappend groups "GROUP clock [plain $inst]"
  } elseif {[info exists register([get_full_name $inst])]} {
    lappend groups "GROUP sequential [plain $inst]"
  }
}

# the same tables for each copy of the level in the dump, since every tile has its own activity
foreach scope $::env(POWER_SCOPES) {
  set folder $out/[file tail $scope]
  file mkdir $folder
  read_vcd {*}$::env(POWER_VCD_OPTIONS) -scope $scope $vcd

  set file [open $folder/clocks.log w]
  puts $file [join $groups \n]
  close $file

  set file [open $folder/instances.tsv w]
  puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $cells {
    puts $file [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $file

  # every output net with its load and activity, to name the nets of the largest drivers
  set file [open $folder/nets.tsv w]
  puts $file "instance\tpin\tnet\tloads\tcapacitance_ff\ttoggles_per_ns"
  set unread {}
  set connected 0
  foreach inst $cells {
    foreach pin [get_pins -quiet -of_objects $inst] {
      # an open pin has no net, which OpenSTA gives as empty and OpenROAD as NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      incr connected
      set activity [get_property $pin activity]
      if {[lindex $activity 2] ne "vcd"} { lappend unread "[plain $pin] [lrange $activity 0 2]" }
      if {[get_property $pin direction] ne "output"} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter {direction == input}]]
      set toggles [expr {[lindex $activity 0] * 1e-9}]
      puts $file [join [list [plain $inst] [$pin port_name] [plain $net] $loads [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}] $toggles] \t]
    }
  }
  close $file

  set file [open $folder/unread.txt w]
  if {[llength $unread]} { puts $file [join $unread \n] }
  close $file

  set report $folder/power.rpt
  set file [open $report w]
  puts $file "scope $scope"
  puts $file "unread pins [llength $unread] of $connected"
  close $file
  report_power -digits 4 >> $report
}
