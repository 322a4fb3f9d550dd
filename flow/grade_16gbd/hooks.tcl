source tools/layout.tcl

# the grade's functional constraints in place of the level's own
set func_sdc $::env(FUNC_SDC)
