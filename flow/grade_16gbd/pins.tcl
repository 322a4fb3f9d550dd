source flow/cpr_tile/pdn.tcl

# pins of the 15.0 GBd tile, fixed so that the placement stage's pin placer keeps them
source $build/pins.tcl
save_stage pdn
