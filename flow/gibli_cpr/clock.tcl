proc tile_clock_pins {} {
  set tiles [get_cells -filter "ref_name == cpr_tile" *]
  return [get_pins -of_objects $tiles -filter "lib_pin_name == core_clk"]
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the origin of a cell of the given master in the row nearest y, centred on x, in microns
proc row_spot {x y master} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x - $width < [$box xMin] || $x + $width > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no row reaches x [ord::dbu_to_microns $x]" }
  return [list [ord::dbu_to_microns [expr {$x - $width / 2}]] [ord::dbu_to_microns [[$best getBBox] yMin]]]
}

# a binary tree on the tile clock pins: a buffer at the middle of each group in y, halved
# down to a buffer for each pair of tiles, so that every pin sits behind the same cells
proc tile_clock_tree {pins name} {
  global clock_root_buffer
  set points [lmap pin $pins { list {*}[pin_point $pin] $pin }]
  set points [lsort -integer -index 1 $points]
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [row_spot $x $y $clock_root_buffer] \
    -buffer_name $name -net_name $name
  if {$count <= 2} return
  set half [expr {$count / 2}]
  tile_clock_tree [lmap point [lrange $points 0 $half-1] { lindex $point 2 }] ${name}_0
  tile_clock_tree [lmap point [lrange $points $half end] { lindex $point 2 }] ${name}_1
}

# the tile's internal insertion delay, midway between the shortest and longest clock tree path
# of its timing view at the given slew on its clock pin
proc tile_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} { error "$view gives core_clk no $kind" }
    regexp {cell_rise\((\w+)\)\s*\{\s*values\s*\("([^"]+)"\)} [string range $text $at end] -> template values
    regexp {index_1\s*\("([^"]+)"\)} [string range $text [string first "lu_table_template($template)" $text] end] -> index
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index $i-1]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

proc late_arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# where the tile pins and the top's registers stand on the clock, and the registers' aim
proc clock_balance {view} {
  set tile_pins [tile_clock_pins]
  set tiles [lmap pin $tile_pins { mid_arrival $pin }]
  set slew [mean [lmap pin $tile_pins { get_property $pin slew_max_rise }]]
  set insertion [tile_insertion $view $slew]
  set registers [lmap pin [register_clock_pins] { mid_arrival $pin }]
  return [dict create tile_min [tcl::mathfunc::min {*}$tiles] tile_max [tcl::mathfunc::max {*}$tiles] \
    tile_mean [mean $tiles] insertion $insertion aim [expr {[mean $tiles] + $insertion}] \
    register_min [tcl::mathfunc::min {*}$registers] register_max [tcl::mathfunc::max {*}$registers] \
    register_median [median $registers]]
}

proc report_clock_balance {name view} {
  global build
  set lines {}
  dict for {key value} [clock_balance $view] { lappend lines [format "%s_ps %.1f" $key $value] }
  foreach pin [tile_clock_pins] {
    lappend lines [format "%s %.1f %.1f" [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
  set file [open $build/reports/$name.balance.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join [lrange $lines 0 7] \n]
}
