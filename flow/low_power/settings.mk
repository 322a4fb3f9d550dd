# Power-recovered base: the Release 1.4 function with the phase detector's corner levels, laid out
# anew for power at 937.5 MHz, in the outlines and with the pins of the 15.0 GBd levels. BASE_PART=layout
# builds the layouts in $(LOW_POWER_ROOT)/layout, and the base itself puts spare cells into them with
# the spare base's own stage, as Release 1.3 does.
LOW_POWER_LAYOUT := $(LOW_POWER_ROOT)/layout
LOW_POWER_TESTS := $(LOW_POWER_ROOT)/tests

# sources
# Both levels are the project's own sources. The spare base's settings, read below for the spares,
# would take the block's from the ECO's patched copy, where Release 1.3's block came from.
override cpr_tile_RTL := $(call design_files,cpr_tile)
override gibli_cpr_RTL := $(call design_files,gibli_cpr)

# power tests
# Each level is priced on the run that sign-off measures it by: the tile on tile_random, the block
# on workload. The dumps are of the RTL.
cpr_tile_POWER_TEST := $(LOW_POWER_TESTS)/tile_random.vcd
cpr_tile_POWER_SCOPE := cpr_tile_tb/dut
gibli_cpr_POWER_TEST := $(LOW_POWER_TESTS)/workload.vcd
gibli_cpr_POWER_SCOPE := gibli_cpr_tb/dut

# synthesis
# 1% of the test's power is worth 1% of area; no clock gate is inferred, since the kit's gates stay
# out of synthesis and the RTL places its own.
SYNTH_POWER_PRICE := 1
SYNTH_SCRIPT := tools/synth_power.tcl
synth_power_env = SYNTH_ACTIVITY=$($(1)_POWER_TEST) SYNTH_ACTIVITY_SCOPE=$($(1)_POWER_SCOPE) SYNTH_POWER=$(SYNTH_POWER_PRICE)
cpr_tile_SYNTH_ENV := $(call synth_power_env,cpr_tile)
gibli_cpr_SYNTH_ENV := $(call synth_power_env,gibli_cpr)
cpr_tile_SYNTH_INPUTS := $(cpr_tile_POWER_TEST)
gibli_cpr_SYNTH_INPUTS := $(gibli_cpr_POWER_TEST)
$(BUILD)/cpr_tile/synth.sum: $(cpr_tile_POWER_TEST)
$(BUILD)/gibli_cpr/synth.sum: $(gibli_cpr_POWER_TEST)

ifeq ($(BASE_PART),layout)

# layout
# The released stage scripts run with hooks that price the test's power in placement, the tree
# and each repair.
LAYOUT_HOOKS := tools/low_power.tcl
GRADE_FLOW_COMMON := tools/layout.tcl
LAYOUT_POWER_PRICE := 1
layout_power_env = POWER_TEST_VCD=$($(1)_POWER_TEST) POWER_TEST_SCOPE=$($(1)_POWER_SCOPE) POWER_AREA_PRICE=$(LAYOUT_POWER_PRICE)
cpr_tile_LAYOUT_ENV := $(call layout_power_env,cpr_tile)
gibli_cpr_LAYOUT_ENV := $(call layout_power_env,gibli_cpr)
cpr_tile_LAYOUT_INPUTS := $(cpr_tile_POWER_TEST)
gibli_cpr_LAYOUT_INPUTS := $(gibli_cpr_POWER_TEST)

# block route
# The priced block leaves hold within a few picoseconds of zero after routing, so its route stage
# mends hold on the extracted wires to the stage margin (Gibli-CPR floorplan, Power recovery).
gibli_cpr_ROUTE_SCRIPT := flow/low_power/route.tcl
gibli_cpr_ROUTE_INPUTS := $(BUILD)/gibli_cpr/grt.odb $(gibli_cpr_STAGE_INPUTS) flow/gibli_cpr/route.tcl

# tile pins
# The tile's pin placer follows the first placement, so the supply grid stage fixes each pin where
# the released 15.0 GBd tile has it, as the 16.0 GBd grade does. The pins are read from the outline
# and pins of the routed Release 1.3 tile in tile_pins.def, which sign-off's [frozen] table holds
# to the rebuilt Release 1.3 tile.
PIN_SOURCE := flow/low_power/tile_pins.def
cpr_tile_PDN_SCRIPT := flow/grade_16gbd/pins.tcl
cpr_tile_PDN_INPUTS := flow/cpr_tile/pdn.tcl $(BUILD)/cpr_tile/pins.tcl

$(BUILD)/cpr_tile/pins.tcl: $(PIN_SOURCE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@

else

# spares
# The spare base's settings and stage, with the new layouts as their starts.
override SPARE_TILE_START := $(LOW_POWER_LAYOUT)/cpr_tile
override SPARE_BLOCK_START := $(LOW_POWER_LAYOUT)/gibli_cpr
override SPARE_BLOCK_CHAIN_LOG := $(SPARE_BLOCK_START)/place.log
include flow/spare/settings.mk

# early checks
# The new tile is judged after its first placement and the block on its netlist, which keeps the
# landing checks short.
EARLY_STARTS := low-power-early-starts
EARLY_TILE := $(LOW_POWER_LAYOUT)/cpr_tile/place.def

# The layout part lies inside this base's folder, where the base's own pattern rules would take
# its files for targets of their own, so they are read here as the layout part left them.
$(SPARE_START_FILES): ;

endif
