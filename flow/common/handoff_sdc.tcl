source flow/common/kit.tcl
set top $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff_sdc $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# one corner a session, since the port budgets count from a register whose pick follows the corner
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_kit_lef $::env(LAYOUT_VT)
foreach view $::env(MACRO_VIEWS) {
  read_lef $view.lef
}
read_def $::env(HANDOFF_DEF)

# extraction reads the cut resistances from the technology, which has none, so they are
# taken from the platform's RC settings
set settings [open $kit/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef [file rootname $handoff_sdc].spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
write_sdc $handoff_sdc

# the writer dates its header, which would make every build of the file differ
set file [open $handoff_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $handoff_sdc w]
foreach line $lines {
  if {![regexp {^# \w{3} \w{3} [ \d]\d \d\d:\d\d:\d\d \d{4}$} $line]} {
    puts $file $line
  }
}
close $file
