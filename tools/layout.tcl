# options of the router's own, which OpenROAD's commands lack; the flow's scripts call these procs

# The tree builder spends skew on setup slack unless a bound is given, and copies clock gates
# unless told not to, which would take the root gate off the root.
proc tree_options {max_skew} {
  return [list -max_skew $max_skew -no_gate_clones]
}
