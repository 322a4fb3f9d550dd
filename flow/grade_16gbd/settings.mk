# 16.0 GBd grade: core_clk at 1.0 GHz, the Release 1.1 design in the 15.0 GBd outlines and pins

# constraints
# The stage scripts stay those of the 15.0 GBd grade; the hook hands them the grade's functional
# constraints, which differ in the period alone.
LAYOUT_HOOKS := flow/grade_16gbd/hooks.tcl
GRADE_FLOW_COMMON := tools/layout.tcl

# threshold flavours
# At 1.0 ns the 15.0 GBd tile misses setup by 29 ps. Synthesis keeps RVT and LVT, and the layout's
# timing repair may swap a cell on a failing path for its SLVT twin, which has the same footprint.
# The stage reports stop a layout past a quarter of its cells in SLVT.
LAYOUT_VT := R L SL

# block sources
gibli_cpr_RTL := $(addprefix $(ECO_TREE)/,$(gibli_cpr_RTL))
$(BUILD)/gibli_cpr/synth.sum: $(ECO_TREE)/.patched

# tile pins
# The tile's pin placer follows the first placement, so a new netlist would move the pins. The
# grade's supply grid stage places and fixes each one where the 15.0 GBd tile's placement has it.
PIN_SOURCE := $(BUILD_ROOT)/cpr_tile/place.def
cpr_tile_PDN_SCRIPT := flow/grade_16gbd/pins.tcl
cpr_tile_PDN_INPUTS := flow/cpr_tile/pdn.tcl $(BUILD)/cpr_tile/pins.tcl

$(BUILD)/cpr_tile/pins.tcl: $(PIN_SOURCE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@

$(PIN_SOURCE): FORCE
	$(MAKE) GRADE= $@

# The grade's [frozen] tables start from the routed 15.0 GBd levels. They are made by make
# without the grade, since in this make the ECO's rules would read the grade's settings.
.PHONY: grade-frozen-starts
grade-frozen-starts:
	$(MAKE) GRADE= $(BUILD_ROOT)/cpr_tile/final.def $(ECO_BLOCK)/final.def

# design files
# Sign-off runs the benches and the power workload at the design file's clock, so the grade's
# design files are the 15.0 GBd ones with the period of 1.0 ns.
GRADE_PERIOD_NS := 1.0
GRADE_DESIGNS := $(BUILD)/cpr_tile.json $(BUILD)/gibli_cpr.json

$(BUILD)/cpr_tile.json: designs/cpr_tile.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(cpr_tile_FUNC_SDC) constraints/cpr_tile_shift.sdc --out $@

$(BUILD)/gibli_cpr.json: $(ECO_TREE)/.patched scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(ECO)/gibli_cpr.json --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(gibli_cpr_FUNC_SDC) constraints/gibli_cpr_shift.sdc --out $@

# power simulation
POWER_PLUSARGS := +period_ns=$(GRADE_PERIOD_NS)
