set top $::env(LEVEL)
set build $::env(BUILD_DIR)
set layout_vts $::env(LAYOUT_VT)
set func_sdc constraints/${top}_func.sdc
set macro_views $::env(MACRO_VIEWS)
file mkdir $build/reports

set_thread_count $::env(THREADS)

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
