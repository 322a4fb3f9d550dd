set top $::env(LEVEL)
set build $::env(BUILD_DIR)
set layout_vts $::env(LAYOUT_VT)
set func_sdc constraints/${top}_func.sdc
set macro_views $::env(MACRO_VIEWS)
file mkdir $build/reports

set_thread_count $::env(THREADS)

# the tool layer may give the tree builder options of its own
proc tree_options {max_skew} { return {} }
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc read_views {corner {scenes 0}} {
  global layout_vts macro_views
  read_kit_liberty $corner $layout_vts $scenes
  set scene [expr {$scenes ? [list -corner $corner] : {}}]
  foreach view $macro_views { read_liberty {*}$scene ${view}_$corner.lib }
}

proc read_view_lefs {} {
  global layout_vts macro_views
  read_kit_lef $layout_vts
  foreach view $macro_views { read_lef $view.lef }
}

proc load_stage {name} {
  global build func_sdc
  read_views SS
  read_db $build/$name.odb
  read_sdc $func_sdc
  set_kit_rc
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# the nearest track of a vertical layer to x
proc snap_to_track {layer x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines step
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# the clock gate nearest the clock port, through buffers and inverters alone
proc root_clock_gate {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set gates {}
  while {[llength $nets] && ![llength $gates]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gates $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] != 1} { error "$port reaches [llength $gates] clock gates first, expected one" }
  return [lindex $gates 0]
}

# puts an instance in the first free sites of the top row at or right of x, and fixes it there
proc place_in_top_row {inst x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_row NULL
  foreach row [$block getRows] {
    if {$top_row eq "NULL" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
  }
  set row_box [$top_row getBBox]
  set site [$top_row getSpacing]
  set width [[$inst getMaster] getWidth]
  set y [$row_box yMin]
  set left [expr {[$row_box xMin] + (round($x * $dbu) - [$row_box xMin]) / $site * $site}]

  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$other getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
  }
  while {$left + $width <= [$row_box xMax]} {
    set clash 0
    foreach span $taken {
      lassign $span low high
      if {$low < $left + $width && $high > $left} {
        set clash 1
        set left [expr {[$row_box xMin] + ($high - [$row_box xMin] + $site - 1) / $site * $site}]
        break
      }
    }
    if {!$clash} break
  }
  if {$left + $width > [$row_box xMax]} { error "no room for [$inst getName] in the top row right of $x" }
  $inst setOrient [$top_row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  return [list [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]]
}
