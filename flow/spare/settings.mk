# Spare base: the grade's released levels with spare cells inserted into their routed layouts

# starts
# The tile starts from its own grade's routed tile. The 15.0 GBd block starts from the Release 1.1
# block, the ECO of the 1.0 block, and a grade's block from its own routed block.
GRADE_BUILD := $(BUILD_ROOT)$(if $(GRADE),/$(GRADE))
SPARE_TILE_START := $(GRADE_BUILD)/cpr_tile
SPARE_BLOCK_START := $(if $(GRADE),$(GRADE_BUILD)/gibli_cpr,$(ECO_BLOCK))
SPARE_BLOCK_CHAIN_LOG := $(SPARE_BLOCK_START)/$(if $(GRADE),place.log,route.log)
SPARE_START_FILES := $(addprefix $(SPARE_TILE_START)/,final.odb final.def synth.v place.log) \
  $(addprefix $(SPARE_BLOCK_START)/,final.odb final.def synth.v) $(SPARE_BLOCK_CHAIN_LOG) \
  $(SPARE_TILE_START)/views/cpr_tile.lef

# block sources
gibli_cpr_RTL := $(addprefix $(ECO_TREE)/,$(gibli_cpr_RTL))

# modules
# Every spare input is tied low by the module's own tie cell, so one cell serves each module.
SPARE_TIE := TIELOx1_ASAP7_75t_R
cpr_tile_SPARE_MIX := INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x2 AO22x1 SDFHx1
gibli_cpr_SPARE_MIX := INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x2 AO22x1 SDFHx1

# reach
# A fix's two wires may take 15% of the period at SS; the reach of each logic master follows from
# its own output's resistance (floorplan, Spare cells).
SPARE_PERIOD_PS := $(if $(GRADE),1000.0,1066.7)
SPARE_FIX_SHARE := 0.15
SPARE_FIX_GATES := NAND2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
SPARE_SLOW_LIBERTY := $(foreach vt,$(LAYOUT_VT),$(foreach part,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(part)))
cpr_tile_SPARE_LAYERS := M2,M3
gibli_cpr_SPARE_LAYERS := M4,M5
spare_masters = $(subst $(space),$(comma),$(addsuffix _ASAP7_75t_R,$($(1)_SPARE_MIX)))

spare_start = $(if $(filter cpr_tile,$(1)),$(SPARE_TILE_START),$(SPARE_BLOCK_START))

# The starts are read by their content alone, since their rules in this make would take the
# spare base's settings.
$(BUILD)/%/spare_reach.sum: FORCE
	$(call inputs_sum,$(call spare_start,$*)/final.def $(SPARE_SLOW_LIBERTY) $(KIT)/setRC.tcl scripts/spare_plan.py \
	  scripts/spare_check.py,$(SPARE_PERIOD_PS) $(SPARE_FIX_SHARE) $(SPARE_FIX_GATES) $($*_SPARE_MIX) $($*_SPARE_LAYERS))

$(BUILD)/%/spare_reach.json: $(BUILD)/%/spare_reach.sum
	python3 scripts/spare_plan.py --liberty $(SPARE_SLOW_LIBERTY) --rc $(KIT)/setRC.tcl --period-ps $(SPARE_PERIOD_PS) \
	  --fix-share $(SPARE_FIX_SHARE) --fix-gates $(SPARE_FIX_GATES) \
	  --level $* $(call spare_start,$*)/final.def $($*_SPARE_LAYERS) $(call spare_masters,$*) --out $@ > $(@:.json=.log) \
	  || { cat $(@:.json=.log); exit 1; }
	cat $(@:.json=.log)

# grid
# The tile's modules stand in one row along its length. The top's stand in every band of rows that
# the tiles leave free, two in each band and two rows of them in the tall control band; then a
# module goes beside each group of weak drivers that the grid leaves beyond its reach.
cpr_tile_SPARE_GRID := --per-band 16
gibli_cpr_SPARE_GRID := --per-band 2 --edge 20 --split 10 --lef $(SPARE_TILE_START)/views/cpr_tile.lef
SPARE_SPREAD_UM := 5

$(BUILD)/%/spare_grid.sum: FORCE
	$(call inputs_sum,$(call spare_start,$*)/final.def $(if $(filter gibli_cpr,$*),$(SPARE_TILE_START)/views/cpr_tile.lef) \
	  scripts/spare_grid.py,$($*_SPARE_GRID) $($*_SPARE_MIX) $(SPARE_TIE) $(SPARE_SPREAD_UM))

$(BUILD)/%/spare_grid.tcl: $(BUILD)/%/spare_grid.sum $(BUILD)/%/spare_reach.json
	python3 scripts/spare_grid.py --def $(call spare_start,$*)/final.def $($*_SPARE_GRID) --mix $(addsuffix _ASAP7_75t_R,$($*_SPARE_MIX)) \
	  --reach $(BUILD)/$*/spare_reach.json --level $* --spread $(SPARE_SPREAD_UM) \
	  --tie $(SPARE_TIE) --start $(call spare_start,$*)/final.odb --tcl $@ --json $(@:.tcl=.json)

# insertion
# The route stage of each level inserts the spares into the start's routed layout and routes
# their ties; the final stage then fills and extracts as in the flow.
cpr_tile_ROUTE_SCRIPT := flow/spare/insert.tcl
cpr_tile_ROUTE_INPUTS := $(BUILD)/cpr_tile/spare_grid.tcl $(SPARE_TILE_START)/final.odb $(cpr_tile_FUNC_SDC)
gibli_cpr_ROUTE_SCRIPT := flow/spare/insert.tcl
gibli_cpr_ROUTE_INPUTS := $(BUILD)/gibli_cpr/spare_grid.tcl $(SPARE_BLOCK_START)/final.odb $(gibli_cpr_STAGE_INPUTS)

# The starts are made by make without the spare base, whose rules would build them here.
.PHONY: spare-starts spare-early-starts
spare-starts:
	$(MAKE) BASE= GRADE=$(GRADE) $(SPARE_START_FILES)

spare-early-starts:
	$(MAKE) BASE= GRADE=$(GRADE) $(SPARE_TILE_START)/final.odb $(SPARE_TILE_START)/final.def $(SPARE_BLOCK_START)/synth.v

# early checks
# The tile is judged with its spares before extraction, and the block, whose spares come with its
# layout, on the netlist of its start.
EARLY_STARTS := spare-early-starts
EARLY_TILE := $(BUILD)/cpr_tile/route.def
EARLY_BLOCK := $(SPARE_BLOCK_START)/synth.v

# checks
# Synthesis, the scan chains and the RTL are those of the starts.
XPROP_TILE_NETLIST := $(SPARE_TILE_START)/synth.v
XPROP_BLOCK_NETLIST := $(SPARE_BLOCK_START)/synth.v
TILE_CHAIN_LOG := $(SPARE_TILE_START)/place.log
BLOCK_CHAIN_LOG := $(SPARE_BLOCK_CHAIN_LOG)

# hand-off
# The list of spares goes with the views, for the ECO that uses them.
HANDOFF_EXTRA := spares.csv
