# plan sizes in microns
set grid_x 0.432
set grid_y 2.16
set channel_width 4.32
set band_height 21.6
set strip_north_south 4.32
set strip_west_east 3.888

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# tiles in slot order
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[(\d+)\\?\]$} [$inst getName] -> slot]} {
    lappend tiles [list $slot $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count == 0 || $tile_count % 2 != 0} {
  error "floorplan: found $tile_count tiles, need an even number above zero"
}
for {set index 0} {$index < $tile_count} {incr index} {
  if {[lindex $tiles $index 0] != $index} {
    error "floorplan: tile slots are not numbered 0 to [expr {$tile_count - 1}]"
  }
}
set half [expr {$tile_count / 2}]

set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
if {$tile_width % [dbu $grid_x] != 0 || $tile_height % [dbu $grid_y] != 0} {
  error "floorplan: tile [um $tile_width] x [um $tile_height] is off the $grid_x x $grid_y grid"
}

# outline
set channel [dbu $channel_width]
set strip_ns [dbu $strip_north_south]
set strip_we [dbu $strip_west_east]
set tile_pitch [expr {$tile_height + $channel}]
set band_bottom [expr {$strip_ns + $half * $tile_pitch}]
set band_top [expr {$band_bottom + [dbu $band_height]}]
set die_width [expr {2 * $strip_we + $tile_width}]
set die_height [expr {$band_top + $half * $tile_pitch + $strip_ns}]
set middle [expr {$die_height / 2}]

# rows in the site of the netlist's cells
set site NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getSite] ne "NULL"} {
    set site [[$inst getMaster] getSite]
    break
  }
}
if {$site eq "NULL"} {
  error "floorplan: the netlist has no standard cells to take the row site from"
}

# the core stands a site and a row inside the outline, so that no rail
# reaches the edge of the die
set die_area [list 0 0 [um $die_width] [um $die_height]]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [list [um $site_width] [um $row_height] \
  [um [expr {$die_width - $site_width}]] [um [expr {$die_height - $row_height}]]]
initialize_floorplan -die_area $die_area -core_area $core_area -site [$site getName]
make_kit_tracks

# tile column
foreach entry $tiles {
  lassign $entry slot inst
  if {$slot < $half} {
    set tile_y [expr {$strip_ns + $slot * $tile_pitch}]
    set orient R0
  } else {
    set tile_y [expr {$band_top + $channel + ($slot - $half) * $tile_pitch}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list [um $strip_we] [um $tile_y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows stop a site short of the tiles and one row short of their upper and
# lower edges, so that the rails stay clear of the tile's obstructions
cut_rows -halo_width_x [um $site_width] -halo_width_y [um $row_height]

# tracks on the tile pins
# the tile's horizontal tracks turn over in the upper tiles, so the top's
# tracks of such a layer are laid in two halves that meet in the band
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [$box getTechLayer]
    }
  }
  return NULL
}

proc pin_offsets {insts layer pitch} {
  set offsets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [pin_layer $iterm] ne $layer} {
        continue
      }
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend offsets [expr {$center % $pitch}]
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] > 1} {
    error "floorplan: tile pins on [$layer getName] lie on more than one track grid"
  }
  return $offsets
}

proc follow_tile_pins {layer lower upper} {
  global block middle die_width die_height
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count pitch
    set keep [$grid getGridPatternX 0]
    set length $die_height
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set keep [$grid getGridPatternY 0]
    set length $die_width
  }
  set low [pin_offsets $lower $layer $pitch]
  set high [pin_offsets $upper $layer $pitch]
  if {$low eq ""} {
    return
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {$low == $high || !$horizontal} {
    set patterns [list [list $low [expr {($length - 1 - $low) / $pitch + 1}]]]
  } else {
    set low_count [expr {($middle - 1 - $low) / $pitch + 1}]
    set last_low [expr {$low + ($low_count - 1) * $pitch}]
    set first_high [expr {$middle + (($high - $middle) % $pitch + $pitch) % $pitch}]
    if {$first_high - $last_low < $pitch} {
      incr first_high $pitch
    }
    set patterns [list [list $low $low_count] \
      [list $first_high [expr {($length - 1 - $first_high) / $pitch + 1}]]]
  }
  foreach pattern $patterns {
    lassign $pattern first count
    if {$horizontal} {
      $grid addGridPatternY $first $count $pitch
    } else {
      $grid addGridPatternX $first $count $pitch
    }
  }
  if {$horizontal} {
    $grid addGridPatternX {*}$keep
  } else {
    $grid addGridPatternY {*}$keep
  }
}

set lower_tiles {}
set upper_tiles {}
foreach entry $tiles {
  if {[lindex $entry 0] < $half} {
    lappend lower_tiles [lindex $entry 1]
  } else {
    lappend upper_tiles [lindex $entry 1]
  }
}
set pin_layers {}
foreach iterm [[lindex $tiles 0 1] getITerms] {
  if {[$iterm getSigType] eq "SIGNAL"} {
    lappend pin_layers [pin_layer $iterm]
  }
}
foreach layer [lsort -unique $pin_layers] {
  follow_tile_pins $layer $lower_tiles $upper_tiles
}

# pins
proc tracks {layer low high} {
  global block
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set inside {}
  foreach track $all {
    if {$track > $low && $track < $high} {
      lappend inside $track
    }
  }
  return $inside
}

proc put_pin {name layer edge position} {
  global die_width die_height
  set width [$layer getWidth]
  set length [expr {4 * [$layer getPitch]}]
  switch $edge {
    west {set center [list [expr {$length / 2}] $position]}
    east {set center [list [expr {$die_width - $length / 2}] $position]}
    south {set center [list $position [expr {$length / 2}]]}
    north {set center [list $position [expr {$die_height - $length / 2}]]}
  }
  if {$edge in {west east}} {
    set size [list [um $length] [um $width]]
  } else {
    set size [list [um $width] [um $length]]
  }
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [um [lindex $center 0]] [um [lindex $center 1]]] -pin_size $size
}

proc spread_pins {names layer edge low high} {
  set choices [tracks $layer $low $high]
  set count [llength $names]
  if {$count > [llength $choices] / 2} {
    error "floorplan: $count pins do not fit on $edge edge between [um $low] and [um $high]"
  }
  set step [expr {double([llength $choices]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    put_pin [lindex $names $index] $layer $edge \
      [lindex $choices [expr {int(($index + 0.5) * $step)}]]
  }
}

proc ports {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# slot pins face the tile pin on their net
set placed {}
foreach bterm [$block getBTerms] {
  set tile_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] != 1} {
    continue
  }
  set iterm [lindex $tile_pins 0]
  set box [$iterm getBBox]
  set tile_box [[$iterm getInst] getBBox]
  if {[$box xMin] == [$tile_box xMin]} {
    set edge west
  } elseif {[$box xMax] == [$tile_box xMax]} {
    set edge east
  } else {
    continue
  }
  put_pin [$bterm getName] [pin_layer $iterm] $edge [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend placed [$bterm getName]
}

# configuration chain, north above south
set south [concat [ports cfg_in_valid] [ports cfg_in_data*] [ports sync_in]]
set north [concat [ports cfg_out_valid] [ports cfg_out_data*] [ports sync_out]]
if {[llength $south] != [llength $north]} {
  error "floorplan: the configuration inputs and outputs differ in width"
}
# the pins stand 1.08 um apart on the centre line's grid, which keeps them
# halfway between the M5 supply straps
set layer [$tech findLayer M5]
set spacing [dbu 1.08]
set choices [tracks $layer 0 $die_width]
set first [expr {$die_width / 2 - [llength $south] / 2 * $spacing}]
for {set index 0} {$index < [llength $south]} {incr index} {
  set target [expr {$first + $index * $spacing}]
  set nearest [lindex $choices 0]
  foreach track $choices {
    if {abs($track - $target) < abs($nearest - $target)} {
      set nearest $track
    }
  }
  put_pin [lindex $south $index] $layer south $nearest
  put_pin [lindex $north $index] $layer north $nearest
}
set placed [concat $placed $south $north]

# the rest beside the band, with the clock in the middle
set layer [$tech findLayer M4]
spread_pins [ports dm_valid] $layer east $band_bottom $band_top
lappend placed dm_valid
set rest {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $placed && $name ne "core_clk" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend rest $name
  }
}
set rest [lsort -dictionary $rest]
set rest [linsert $rest [expr {[llength $rest] / 2}] core_clk]
spread_pins $rest $layer west $band_bottom $band_top

# soft blockages keep the global placer's logic out of the channels between
# tiles and the side strips beside them, which are left for repeaters and
# port buffers
foreach entry [lrange $tiles 0 end-1] next [lrange $tiles 1 end] {
  set top [[lindex $entry 1] getBBox]
  set bottom [[lindex $next 1] getBBox]
  if {[$bottom yMin] - [$top yMax] == $channel} {
    create_blockage -region [list 0 [um [$top yMax]] [um $die_width] [um [$bottom yMin]]] -soft
  }
}
foreach group [list $lower_tiles $upper_tiles] {
  set low [[lindex $group 0] getBBox]
  set high [[lindex $group end] getBBox]
  set y_low [expr {min([$low yMin], [$high yMin])}]
  set y_high [expr {max([$low yMax], [$high yMax])}]
  create_blockage -region [list 0 [um $y_low] [um $strip_we] [um $y_high]] -soft
  create_blockage -region [list [um [expr {$die_width - $strip_we}]] [um $y_low] \
    [um $die_width] [um $y_high]] -soft
}

# summary
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f, core %.3f %.3f %.3f %.3f, band %.3f to %.3f" \
  [um $die_width] [um $die_height] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] \
  [um [$core yMax]] [um $band_bottom] [um $band_top]]
foreach entry $tiles {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts [format "floorplan: tile %2d %-2s %8.3f %8.3f %8.3f %8.3f" [lindex $entry 0] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
