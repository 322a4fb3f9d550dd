source flow/gibli_cpr/route.tcl

# The priced layout leaves the block's hold within a few picoseconds of zero after routing, and
# flat timing reads hold some picoseconds worse, so hold is mended to the stage margin here.
repair_routed_hold $setup_margin $hold_margin
check_placement

save_stage route
