foreach liberty $::env(SLACK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)

# The hand-off constraints must stand alone at the top, so this session refuses every source command
# and so has no way to the sign-off command's port budget helper.
rename source {}
proc source {args} { error "source $args: the constraints must not read other files" }
read_sdc $::env(SLACK_SDC)

set table [open $::env(SLACK_TABLE) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {power ground}} { puts $table [join [list port [get_full_name $port] $direction] \t] }
}

# the worst path to each end, with its start, as sign-off lists them
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $table [join [list slack $side [format %.4f $slack] $endpoint $startpoint] \t]
  }
}
close $table
