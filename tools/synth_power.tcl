# the released synthesis script, with a price on the power of the level's test run
rename synthesize synthesize_for_timing
proc synthesize {args} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
  synthesize_for_timing {*}$args -power $::env(SYNTH_POWER)
}
source tools/synth.tcl
