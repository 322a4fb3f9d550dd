# The sources are those of Release 1.6, which make signoff signs off in the configurations
# cpr_tile_low_power and gibli_cpr_low_power. The flows of the earlier releases (GRADE=16gbd, BASE=spare,
# the ECO of Release 1.1 and the restart of Release 1.4) apply their patches to the Release 1.0
# sources, which these sources replace, so they run at commit c3093e7 and are left out of make
# signoff and CI here.

# The speed grade is chosen here. Empty is the 15.0 GBd grade, built in build/; 16gbd is the 16.0 GBd
# grade of Release 1.2, the same flow built in build/16gbd/, with the differences listed under
# GRADE_SETTINGS below.
GRADE ?=
GRADES := 16gbd
ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE): the grades are $(GRADES), or none for 15.0 GBd)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# The base layers are chosen here. Empty is each release's own base; spare is the base of Release 1.3,
# the grade's released levels with spare cells, built in build/spare/ (flow/spare/settings.mk);
# low_power is the base of Release 1.6, laid out anew for power in build/low_power/layout/ and given
# its spares in build/low_power/ (flow/low_power/settings.mk). BASE_PART names such a part.
BASE ?=
BASES := spare low_power
ifneq ($(filter-out $(BASES),$(BASE)),)
$(error BASE=$(BASE): the bases are $(BASES), or none)
endif
BASE_PART ?=
CONFIG_SUFFIX := $(GRADE_SUFFIX)$(if $(BASE),_$(BASE))
BUILD_ROOT := build
BUILD := $(BUILD_ROOT)$(if $(GRADE),/$(GRADE))$(if $(BASE),/$(BASE))$(if $(BASE_PART),/$(BASE_PART))
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

SYNTH_VT := R L
LAYOUT_VT := R L
SYNTH_THREADS := 4
PLACE_THREADS := 8
EQUIV_THREADS := 4

comma := ,
space := $(subst ,, )

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)


cpr_tile_RTL := $(call design_files,cpr_tile)
cpr_tile_BLACKBOX :=
cpr_tile_MACROS :=

TILE_VIEW_STAGE := final
TILE_VIEWS := $(BUILD)/cpr_tile/views/cpr_tile

gibli_cpr_RTL := $(call design_files,gibli_cpr)
gibli_cpr_BLACKBOX := cpr_tile
gibli_cpr_MACROS := $(TILE_VIEWS)
eco_MACROS := $(TILE_VIEWS)

# each level's functional constraints, and the tile's supply grid stage; a grade changes them below
cpr_tile_FUNC_SDC := constraints/cpr_tile$(GRADE_SUFFIX)_func.sdc
gibli_cpr_FUNC_SDC := constraints/gibli_cpr$(GRADE_SUFFIX)_func.sdc
mode_sdc = $(if $(filter func,$(2)),$($(1)_FUNC_SDC),constraints/$(1)_$(2).sdc)
cpr_tile_PDN_SCRIPT := flow/cpr_tile/pdn.tcl
cpr_tile_PDN_INPUTS :=

# the Release 1.1 ECO's sources and layout, below
ECO := $(BUILD_ROOT)/eco
ECO_BLOCK := $(ECO)/gibli_cpr
ECO_TREE := $(ECO)/tree

# Release 1.6's layouts and hand-off, below
LOW_POWER_ROOT := $(BUILD_ROOT)/low_power

GRADE_SETTINGS := flow/grade_$(GRADE)/settings.mk
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif

gibli_cpr_STAGE_INPUTS := $(gibli_cpr_FUNC_SDC) flow/gibli_cpr/settings.tcl $(TILE_VIEWS)_SS.lib

ifneq ($(BASE),)
include flow/$(BASE)/settings.mk
endif

FLOW_COMMON := flow/common/kit.tcl flow/common/reports.tcl flow/common/scan.tcl flow/common/stage.tcl $(GRADE_FLOW_COMMON)

# $(call inputs_sum,FILES,WORDS) renews $@ only when the files' content or the words change,
# so that a stage redoes on new inputs and not on new timestamps
define inputs_sum
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth place cts eco views pictures early ci-flow ci-equivalence FORCE \
  cpr_tile-synth cpr_tile-floorplan cpr_tile-pdn cpr_tile-place cpr_tile-cts cpr_tile-eco \
  cpr_tile-grt cpr_tile-route cpr_tile-final cpr_tile-gds cpr_tile-views \
  gibli_cpr-synth gibli_cpr-floorplan gibli_cpr-place

all: place

# inputs of the project's own checks: the placed layouts, or with LAYOUT_STAGE=final the routed ones
LAYOUT_STAGE ?= place
TILE_NETLIST ?= $(BUILD)/cpr_tile/$(LAYOUT_STAGE).v
BLOCK_NETLIST ?= $(BUILD)/gibli_cpr/$(LAYOUT_STAGE).v
TILE_DEF ?= $(BUILD)/cpr_tile/$(LAYOUT_STAGE).def
BLOCK_DEF ?= $(BUILD)/gibli_cpr/$(LAYOUT_STAGE).def
TILE_SPEF ?= $(if $(filter final,$(LAYOUT_STAGE)),$(BUILD)/cpr_tile/final.spef)
BLOCK_SPEF ?= $(if $(filter final,$(LAYOUT_STAGE)),$(BUILD)/gibli_cpr/final.spef)
TILE_CHAIN_LOG ?= $(BUILD)/cpr_tile/place.log
BLOCK_CHAIN_LOG ?= $(BUILD)/gibli_cpr/place.log
XPROP_TILE_NETLIST ?= $(BUILD)/cpr_tile/synth.v
XPROP_BLOCK_NETLIST ?= $(BUILD)/gibli_cpr/synth.v

CHECKS = $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 1800
TILES := 16
SHIFT_PERIOD_NS := 10
POWER_FIRST := 1000
POWER_CYCLES := 256
CELL_MODELS := $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# folders of each level's finished layout, for its flat timing and hand-off
LAYOUT_cpr_tile ?= $(BUILD)/cpr_tile
LAYOUT_gibli_cpr ?= $(BUILD)/gibli_cpr

# views of the routed block, and the hand-off of both levels; the block's views follow the tile's
# stage, so that the landing checks, which take the tile's placed views, need no routed block
BLOCK_VIEW_STAGE := $(TILE_VIEW_STAGE)
BLOCK_VIEWS := $(BUILD)/gibli_cpr/views/gibli_cpr
VIEW_CORNERS := SS TT FF
HANDOFF := $(BUILD)/handoff
LEVELS := cpr_tile gibli_cpr

include tools/flow.mk

cpr_tile-synth gibli_cpr-synth: %-synth: $(BUILD)/%/synth.v
cpr_tile-floorplan: $(BUILD)/cpr_tile/floorplan.def
cpr_tile-pdn: $(BUILD)/cpr_tile/pdn.def
cpr_tile-place: $(BUILD)/cpr_tile/place.def $(BUILD)/cpr_tile/place.png
cpr_tile-cts: $(BUILD)/cpr_tile/cts.def
cpr_tile-eco: $(BUILD)/cpr_tile/eco.def
cpr_tile-grt: $(BUILD)/cpr_tile/grt.def
cpr_tile-route: $(BUILD)/cpr_tile/route.def
cpr_tile-final: $(BUILD)/cpr_tile/final.def $(BUILD)/cpr_tile/final.png
cpr_tile-gds: $(BUILD)/cpr_tile/final.gds
cpr_tile-views: $(TILE_VIEWS)_SS.lib
gibli_cpr-floorplan: $(BUILD)/gibli_cpr/pdn.def
gibli_cpr-place: $(BUILD)/gibli_cpr/place.def $(BUILD)/gibli_cpr/place.png

synth: cpr_tile-synth gibli_cpr-synth
place: cpr_tile-place gibli_cpr-place
cts: cpr_tile-cts
eco: cpr_tile-eco
views: $(TILE_VIEWS)_SS.lib
pictures: $(BUILD)/cpr_tile/place.png $(BUILD)/cpr_tile/final.png $(BUILD)/gibli_cpr/place.png

# pictures of a layout, drawn from its DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" MACRO_LEFS="$(addsuffix .lef,$($(firstword $(subst /, ,$*))_MACROS))" \
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=2400 openroad -exit -no_splash flow/common/picture.tcl > $(basename $@).picture.log 2>&1

# the routed tile with the kit's cell layouts, which stay cells of their own; the layer map
# comes from the platform's KLayout technology, whose LEF paths count from the DEF's folder
# A GDS carries the time it was written, so it is streamed again only when its inputs change.
$(BUILD)/cpr_tile/gds.sum: $(BUILD)/cpr_tile/final.def FORCE
	$(call inputs_sum,$< $(KIT)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(shell klayout -v) vt=$(LAYOUT_VT))

$(BUILD)/cpr_tile/final.gds: $(BUILD)/cpr_tile/gds.sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --reference-dir $(@D)
	klayout -zz -rd design_name=cpr_tile -rd in_def=$(@D)/final.def -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd in_files="$(foreach vt,$(LAYOUT_VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	! grep -F '[ERROR]' $(@D)/gds.log

# constraints and taps of each level before routing
EARLY_TILE ?= $(BUILD)/cpr_tile/place.def
EARLY_BLOCK ?= $(BUILD)/gibli_cpr/synth.v

early: $(EARLY_STARTS) $(filter-out $(ECO)/%,$(EARLY_TILE) $(EARLY_BLOCK)) $(GRADE_DESIGNS)
	signoff run -j $(PLACE_THREADS) signoff/cpr_tile$(CONFIG_SUFFIX).toml --early $(EARLY_TILE) --out $(BUILD)/signoff/cpr_tile.early
	signoff run -j $(PLACE_THREADS) signoff/gibli_cpr$(CONFIG_SUFFIX).toml --early $(EARLY_BLOCK) --out $(BUILD)/signoff/gibli_cpr.early

ci-flow: $(BUILD)/gibli_cpr/synth.v $(BUILD)/cpr_tile/checks.ok

ci-equivalence: $(BUILD)/cpr_tile/equivalence/pass $(BUILD)/gibli_cpr/equivalence/pass

# the project's own checks, beside sign-off
.PHONY: own-checks scan-check xprop-check slvt-check idle-power

own-checks: scan-check xprop-check slvt-check idle-power

.PHONY: stack-check
stack-check: $(CHECKS)/stack.log

scan-check: $(CHECKS)/scan_cpr_tile.log $(CHECKS)/scan_gibli_cpr.log
	python3 scripts/scan_check.py $(CHECKS)/scan_cpr_tile.log --level cpr_tile --lengths $(TILE_CHAIN_LOG):1
	python3 scripts/scan_check.py $(CHECKS)/scan_gibli_cpr.log --level gibli_cpr \
	  --lengths $(TILE_CHAIN_LOG):$(TILES) --lengths $(BLOCK_CHAIN_LOG):1

xprop-check: $(CHECKS)/xprop_rtl.log $(CHECKS)/xprop_netlist.log
	python3 scripts/xprop_check.py rtl=$(CHECKS)/xprop_rtl.log netlist=$(CHECKS)/xprop_netlist.log

slvt-check: $(TILE_DEF) $(BLOCK_DEF)
	python3 scripts/slvt_check.py --tile $(TILE_DEF) --block $(BLOCK_DEF) --tiles $(TILES)

idle-power: $(foreach mode,workload idle,$(addprefix $(CHECKS)/power/$(mode),.sim.log _top.rpt _tiles.rpt))
	python3 scripts/idle_power.py --block-scope gibli_cpr_power_tb/dut --tiles $(TILES) \
	  $(foreach mode,workload idle,--$(mode)-sim $(CHECKS)/power/$(mode).sim.log \
	  --$(mode)-block $(CHECKS)/power/$(mode)_top.rpt --$(mode)-tiles $(CHECKS)/power/$(mode)_tiles.rpt)

# where the power goes: sign-off's own tables of the tile and the block, and a table of each scope of the
# idle check's full-load dump on the layouts that it read; the folders may be those of another run
BREAKDOWN := $(BUILD_ROOT)/checks/breakdown
BREAKDOWN_TILE ?= $(BUILD_ROOT)/spare/signoff/cpr_tile
BREAKDOWN_BLOCK ?= $(BUILD_ROOT)/restart/signoff/gibli_cpr
BREAKDOWN_POWER ?= $(BUILD_ROOT)/restart/checks/power
BREAKDOWN_TILE_LAYOUT ?= $(BUILD_ROOT)/spare/cpr_tile
BREAKDOWN_BLOCK_LAYOUT ?= $(BUILD_ROOT)/restart/gibli_cpr
breakdown_tiles := $(foreach tile,$(shell seq 0 $$(($(TILES) - 1))),u_tile[$(tile)])

breakdown_run = KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(CHECK_THREADS) POWER_VCD=$< POWER_VCD_OPTIONS="$(POWER_VCD_OPTIONS)" \
  POWER_TABLES=$(@D) $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) -log $@ scripts/power_instances.tcl > /dev/null \
  || { tail -20 $@; rm -f $@; exit 1; }

$(BREAKDOWN)/full/tiles.log: $(BREAKDOWN_POWER)/workload.vcd $(BREAKDOWN_TILE_LAYOUT)/final.def $(BREAKDOWN_TILE_LAYOUT)/final.spef \
  scripts/power_instances.tcl
	@mkdir -p $(@D)
	POWER_DEF=$(BREAKDOWN_TILE_LAYOUT)/final.def POWER_SPEF=$(BREAKDOWN_TILE_LAYOUT)/final.spef POWER_SDC=$(cpr_tile_FUNC_SDC) \
	MACRO_VIEWS= POWER_SCOPES="$(addprefix gibli_cpr_power_tb/dut/,$(breakdown_tiles))" $(breakdown_run)

$(BREAKDOWN)/full/top.log: $(BREAKDOWN_POWER)/workload.vcd $(BREAKDOWN_BLOCK_LAYOUT)/final.def $(BREAKDOWN_BLOCK_LAYOUT)/final.spef \
  $(BREAKDOWN_TILE_LAYOUT)/views/cpr_tile.lef $(BREAKDOWN_TILE_LAYOUT)/views/cpr_tile_TT.lib scripts/power_instances.tcl
	@mkdir -p $(@D)
	POWER_DEF=$(BREAKDOWN_BLOCK_LAYOUT)/final.def POWER_SPEF=$(BREAKDOWN_BLOCK_LAYOUT)/final.spef POWER_SDC=$(gibli_cpr_FUNC_SDC) \
	MACRO_VIEWS=$(BREAKDOWN_TILE_LAYOUT)/views/cpr_tile POWER_SCOPES=gibli_cpr_power_tb/dut $(breakdown_run)

.PHONY: power-breakdown
power-breakdown: $(BREAKDOWN)/full/top.log $(BREAKDOWN)/full/tiles.log
	python3 scripts/power_breakdown.py $(BREAKDOWN_TILE) --nets '$(BREAKDOWN)/full/u_tile[0]/nets.tsv' > $(BREAKDOWN)/tile_signoff.txt
	python3 scripts/power_breakdown.py $(BREAKDOWN_BLOCK) --nets $(BREAKDOWN)/full/dut/nets.tsv > $(BREAKDOWN)/block_signoff.txt
	python3 scripts/power_breakdown.py $(foreach tile,$(breakdown_tiles),'$(BREAKDOWN)/full/$(tile)') \
	  --reference $(BREAKDOWN_POWER)/workload_tiles.rpt > $(BREAKDOWN)/tiles_full.txt
	python3 scripts/power_breakdown.py $(BREAKDOWN)/full/dut --reference $(BREAKDOWN_POWER)/workload_top.rpt > $(BREAKDOWN)/top_full.txt
	grep -h ' mW against ' $(BREAKDOWN)/*.txt

# the kit models its RVT cells alone, and every flavour of a cell has the same function;
# a copy is replaced only when its content changes
$(CHECKS)/sim/cpr_tile_layout.v: $(TILE_NETLIST)
$(CHECKS)/sim/gibli_cpr_layout.v: $(BLOCK_NETLIST)
$(CHECKS)/sim/cpr_tile_synth.v: $(XPROP_TILE_NETLIST)
$(CHECKS)/sim/gibli_cpr_synth.v: $(XPROP_BLOCK_NETLIST)
$(CHECKS)/sim/%.v: FORCE
	@mkdir -p $(@D)
	sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t_)(L|SL)\b/\1R/g' $(filter-out FORCE,$^) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

FORCE:

.SECONDARY:

# the block from its tree to GDS, its clock seen flat, and the floorplan check of both levels
.PHONY: gibli_cpr-cts gibli_cpr-eco gibli_cpr-grt gibli_cpr-route gibli_cpr-final gibli_cpr-gds gibli_cpr-flat \
  floorplan-check

gibli_cpr-cts: $(BUILD)/gibli_cpr/cts.def
gibli_cpr-eco: $(BUILD)/gibli_cpr/eco.def
gibli_cpr-grt: $(BUILD)/gibli_cpr/grt.def
gibli_cpr-route: $(BUILD)/gibli_cpr/route.def $(BUILD)/gibli_cpr/route.png $(BUILD)/gibli_cpr/route_small.png
gibli_cpr-final: $(BUILD)/gibli_cpr/final.def
gibli_cpr-gds: $(BUILD)/gibli_cpr/final.gds
gibli_cpr-flat: $(LAYOUT_gibli_cpr)/reports/flat_SS.rpt $(LAYOUT_gibli_cpr)/reports/flat_FF.rpt

$(BUILD)/gibli_cpr/route_small.png: $(BUILD)/gibli_cpr/route.png
	convert $< -resize 300x $@

# the kit's cells and the tile's own GDS, each read once by name, so that the tile stays a cell of its own;
# the ECO'd block of Release 1.1 is merged alike
BLOCK_LAYOUTS := $(BUILD)/gibli_cpr $(ECO_BLOCK)

$(addsuffix /gds.sum,$(BLOCK_LAYOUTS)): %/gds.sum: %/final.def $(BUILD)/cpr_tile/final.gds FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(TILE_VIEWS).lef $(KIT)/KLayout/asap7.lyt flow/common/merge_gds.py,$(shell klayout -v) vt=$(LAYOUT_VT))

$(addsuffix /final.gds,$(BLOCK_LAYOUTS)): %/final.gds: %/gds.sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TILE_VIEWS).lef --reference-dir $(@D)
	klayout -zz -rd design_name=gibli_cpr -rd in_def=$(@D)/final.def -rd tech_file=$(@D)/klayout.lyt \
	  -rd cell_files="$(foreach vt,$(LAYOUT_VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd macro_files=$(BUILD)/cpr_tile/final.gds -rd out_file=$@ -r flow/common/merge_gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }

# clock insertion, skew and slack of the block timed flat, with the tiles' routed netlists and SPEF
.PHONY: flat-check
flat-check: $(LAYOUT_gibli_cpr)/reports/flat_SS.rpt $(LAYOUT_gibli_cpr)/reports/flat_FF.rpt
	python3 scripts/flat_check.py $(foreach corner,SS FF,$(corner)=$(LAYOUT_gibli_cpr)/reports/flat_$(corner).rpt)

floorplan-check: $(TILE_DEF) $(BLOCK_DEF) $(BLOCK_VIEWS).lef
	python3 scripts/check_floorplan.py --tile $(TILE_DEF) --block $(BLOCK_DEF) --block-lef $(BLOCK_VIEWS).lef

# leakage of each level at TT and SS from its layout, for the integration notes; a tile's view
# carries no leakage, so the block's figure is that of its own cells
.PHONY: leakage
LEAKAGE_CORNERS := TT SS
leakage: $(foreach corner,$(LEAKAGE_CORNERS),$(CHECKS)/leakage/cpr_tile_$(corner).txt $(CHECKS)/leakage/gibli_cpr_$(corner).txt)
	cat $^

$(CHECKS)/leakage/cpr_tile_%.txt: $(TILE_DEF) scripts/leakage.tcl
	@mkdir -p $(@D)
	KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" MACRO_VIEWS= CORNER=$* LEAKAGE_DEF=$< \
	  openroad -exit -no_splash scripts/leakage.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	tail -1 $(@:.txt=.log) | grep '^leakage ' > $@

$(CHECKS)/leakage/gibli_cpr_%.txt: $(BLOCK_DEF) $(TILE_VIEWS).lef scripts/leakage.tcl
	@mkdir -p $(@D)
	KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" MACRO_VIEWS=$(TILE_VIEWS) CORNER=$* LEAKAGE_DEF=$< \
	  openroad -exit -no_splash scripts/leakage.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
	tail -1 $(@:.txt=.log) | grep '^leakage ' > $@

# the checks of every landing, with a line for each and their count at the end
.PHONY: ci
ci:
	bash scripts/ci.sh

# both levels' views under their final names, and their Liberty against the netlists and SPEF
.PHONY: handoff handoff-views liberty-check handoff-check

VIEW_FILES := .lef .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)
MODES := func shift
HANDOFF_SDC_FILES := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level),$(VIEW_FILES) .gds $(HANDOFF_SDC_FILES))) \
  $(addprefix $(HANDOFF)/,$(HANDOFF_EXTRA))

# the Liberty views under test, the hand-off's unless another folder is named
LIBERTY_VIEWS ?= $(HANDOFF)

# the hand-off of Release 1.0 here, and that of Release 1.1, with the ECO'd block, under $(ECO)/handoff
# each level's standalone constraints take a session of their own, so the views are made four at a time
HANDOFF_JOBS ?= 4

# without a grade or base, the hand-off is Release 1.6's, in $(LOW_POWER_ROOT)/handoff
ifeq ($(GRADE)$(BASE),)
handoff: low-power-handoff
else
handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff-views
endif

handoff-views: $(HANDOFF)/MANIFEST.csv

$(addprefix $(HANDOFF)/cpr_tile,$(VIEW_FILES)): $(HANDOFF)/cpr_tile%: $(TILE_VIEWS)%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/gibli_cpr,$(VIEW_FILES)): $(HANDOFF)/gibli_cpr%: $(BLOCK_VIEWS)%
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level).gds: $(LAYOUT_$(level))/final.gds ; @mkdir -p $$(@D) && cp $$< $$@))

# the tree is recorded as it stands, with a note where it holds uncommitted changes
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --out $@ $(HANDOFF_FILES)

# the kit's Liberty of a corner, whose clock gates pass no edge in OpenSTA while their enable or test
# input is held high; a run-time copy drops that condition from the clock arcs, as sign-off does, so the
# shift mode keeps its tree
kit_liberty = $(foreach vt,$(LAYOUT_VT),$(foreach part,INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz,\
  $(KIT)/lib/NLDM/asap7sc7p5t_$(part)) $(BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

$(BUILD)/liberty/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/(timing|internal_power) \(\) \{/ { arc = 0 } /timing_type : combinational/ { arc = 1 } \
	  arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, "") } { print }' $< > $@

# standalone constraints of each level, mode and corner, with the port budgets resolved on the routed
# layout; OpenROAD writes them, timing the layout as sign-off does (tools/README.rst, Steps)
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(LAYOUT_$(1))/final.def $(call mode_sdc,$(1),$(2)) flow/common/handoff_sdc.tcl \
  flow/common/kit.tcl $(call kit_liberty,$(3)) $(addsuffix _$(3).lib,$($(1)_MACROS))
	@mkdir -p $$(@D)
	KIT=$(KIT) LEVEL=$(1) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(CHECK_THREADS) MACRO_VIEWS="$($(1)_MACROS)" \
	  HANDOFF_LIBERTY="$(call kit_liberty,$(3)) $(addsuffix _$(3).lib,$($(1)_MACROS))" HANDOFF_DEF=$(LAYOUT_$(1))/final.def \
	  HANDOFF_MODE=$(2) HANDOFF_SOURCE_SDC=$(call mode_sdc,$(1),$(2)) HANDOFF_SDC=$$@ openroad -no_splash -exit flow/common/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { tail -20 $$(@:.sdc=.log); rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# port slack of the standalone constraints against the sign-off runs, timed as sign-off times them
SIGNOFF_RUNS ?= $(BUILD)/signoff
HANDOFF_SLACK := $(CHECKS)/handoff
hold_corner = FF

define handoff_slack
$(HANDOFF_SLACK)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(SIGNOFF_RUNS)/$(1)/layout/final.odb \
  $(SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef scripts/port_slack.tcl
	@mkdir -p $$(@D)
	SLACK_SIGNOFF=$(SIGNOFF_RUNS)/$(1) SLACK_LIBERTY="$(call kit_liberty,$(3)) $(addsuffix _$(3).lib,$($(1)_MACROS))" \
	  SLACK_DB=$(SIGNOFF_RUNS)/$(1)/layout/final.odb SLACK_SPEF=$(SIGNOFF_RUNS)/$(1)/parasitics/$(3).spef \
	  SLACK_SDC=$(HANDOFF)/$(1)_$(2)_$(3).sdc SLACK_TABLE=$$@ openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/port_slack.tcl \
	  > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,SS FF,\
  $(eval $(call handoff_slack,$(level),$(mode),$(corner))))))

handoff-check: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(sort $(HANDOFF_SLACK)/$(level)_$(mode)_SS.tsv $(HANDOFF_SLACK)/$(level)_$(mode)_$(call hold_corner,$(level),$(mode)).tsv)))
	python3 scripts/handoff_slack_check.py $(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
	  $(foreach corner,$(VIEW_CORNERS),--sdc $(HANDOFF)/$(level)_$(mode)_$(corner).sdc) \
	  --compare $(level)/$(mode)/SS/setup max $(SIGNOFF_RUNS)/$(level)/timing/$(mode)/SS/sta.tsv $(HANDOFF_SLACK)/$(level)_$(mode)_SS.tsv \
	  --compare $(level)/$(mode)/$(call hold_corner,$(level),$(mode))/hold min \
	  $(SIGNOFF_RUNS)/$(level)/timing/$(mode)/$(call hold_corner,$(level),$(mode))/sta.tsv \
	  $(HANDOFF_SLACK)/$(level)_$(mode)_$(call hold_corner,$(level),$(mode)).tsv))

liberty-check: $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
  $(CHECKS)/liberty/$(level)_$(corner).tsv $(LIBERTY_VIEWS)/$(level)_$(corner).lib))
	python3 scripts/liberty_check.py $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	  --view $(level) $(corner) $(LIBERTY_VIEWS)/$(level)_$(corner).lib $(CHECKS)/liberty/$(level)_$(corner).tsv))

# every level to GDS, the ECO'd block too, the sign-off command on each, then the project's own checks
# on the routed layouts; SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(PLACE_THREADS)

SIGNOFF_TILE_THREADS ?= $(SIGNOFF_THREADS)

# $(call signoff_run,CONFIG,FOLDER): a sign-off, with the peak resident memory of all its processes
# written beside its folder. A block's sign-off peaks at some 25 GiB, so two would not fit beside
# each other in 47 GiB: the blocks take a lock and run one at a time unless SIGNOFF_BLOCKS is 2.
# The lock, unlike an order of make targets, lets the next block run when one fails.
SIGNOFF_LANES ?= 3
SIGNOFF_BLOCKS ?= 1
BLOCK_LOCK := $(if $(filter-out 2,$(SIGNOFF_BLOCKS)),flock $(BUILD_ROOT)/.block-signoff.lock)
signoff_threads = $(if $(findstring gibli_cpr,$(1)),$(SIGNOFF_THREADS),$(SIGNOFF_TILE_THREADS))
signoff_run = $(if $(findstring gibli_cpr,$(1)),$(BLOCK_LOCK)) signoff run signoff/$(1).toml -j $(call signoff_threads,$(1)) \
  $(SIGNOFF_FLAGS) --out $(2) & run=$$!; \
  python3 scripts/peak_memory.py --pid $$run --label $(1) --out $(2).memory; wait $$run

# The release run takes both configurations of Release 1.6, the block after its tile, and then the
# project's checks of the routed levels.
CHECKS_LOCK := flock $(BUILD_ROOT)/.release-checks.lock
SPARE_MAKE := $(MAKE) BASE=spare
LOW_POWER_MAKE := $(MAKE) BASE=low_power
CONFIGS := cpr_tile_low_power gibli_cpr_low_power
signoff_folder = $(BUILD_ROOT)/$(if $(findstring _16gbd,$(1)),16gbd/)$(if $(findstring _spare,$(1)),spare/)$(if $(findstring _restart,$(1)),restart/)$(if $(findstring _low_power,$(1)),low_power/)signoff/$(patsubst %_16gbd,%,$(patsubst %_spare,%,$(patsubst %_restart,%,$(patsubst %_low_power,%,$(1)))))

.PHONY: signoff signoff-inputs signoff-releases release-1.6 $(addprefix signoff-,$(CONFIGS)) \
  grade-signoff grade-handoff grade-checks grade-designs spare-handoff spare-signoff

signoff: signoff-inputs
	$(MAKE) -k -j $(SIGNOFF_LANES) signoff-releases

signoff-inputs: low-power-handoff

signoff-releases: release-1.6

$(addprefix signoff-,$(CONFIGS)): signoff-%:
	@mkdir -p $(dir $(call signoff_folder,$*))
	$(call signoff_run,$*,$(call signoff_folder,$*))

# A block's power and levels checks read its tile's own run, which must have ended, so the block
# waits for its tile.
signoff-gibli_cpr_low_power: signoff-cpr_tile_low_power

release-1.6: signoff-cpr_tile_low_power signoff-gibli_cpr_low_power
	$(CHECKS_LOCK) $(LOW_POWER_MAKE) low-power-checks

# Release 1.2: the 16.0 GBd grade, the same flow in $(BUILD_ROOT)/16gbd with the settings of
# flow/grade_16gbd/settings.mk. Its block is the Release 1.1 design, so its RTL checks are the ECO's.
GRADE_MAKE := $(MAKE) GRADE=16gbd

grade-handoff: eco-tree $(BUILD)/cpr_tile/place.def
	$(GRADE_MAKE) -j $(HANDOFF_JOBS) handoff-views

grade-designs: $(GRADE_DESIGNS)

# Release 1.3: the spare base, the 15.0 GBd levels of Releases 1.0 and 1.1 with spare cells inserted,
# built in $(BUILD_ROOT)/spare with the settings of flow/spare/settings.mk
spare-handoff: eco-tree
	$(SPARE_MAKE) spare-starts
	$(SPARE_MAKE) -j $(HANDOFF_JOBS) handoff-views

grade-signoff: cpr_tile-gds gibli_cpr-gds handoff-views grade-designs grade-frozen-starts
	$(call signoff_run,cpr_tile$(CONFIG_SUFFIX),$(BUILD)/signoff/cpr_tile)
	$(call signoff_run,gibli_cpr$(CONFIG_SUFFIX),$(BUILD)/signoff/gibli_cpr)
	$(MAKE) grade-checks

grade-checks: eco-rtl-checks
	$(MAKE) -k LAYOUT_STAGE=final own-checks liberty-check flat-check floorplan-check handoff-check

# Release 1.1: the frequency hold, an ECO on the routed 1.0 block. Its RTL and test change is the
# patch in eco/, applied to a copy of the sources; the 1.0 sources and their build stay as they are.
ECO_PATCH := eco/freq_hold.patch
ECO_SOURCES = $(shell git ls-files --cached --others --exclude-standard rtl tb tests model designs constraints flow scripts tools signoff Makefile)

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/.patched

$(ECO)/tree.sum: FORCE
	$(call inputs_sum,$(ECO_SOURCES) $(ECO_PATCH),)

# the copy is made beside the old one and swapped in, so that a run reading the old one never
# finds it half written
$(ECO_TREE)/.patched: $(ECO)/tree.sum scripts/eco_design.py
	rm -rf $(ECO_TREE).next $(ECO_TREE).old
	mkdir -p $(ECO_TREE).next
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE).next
	patch -p1 -s -d $(ECO_TREE).next --no-backup-if-mismatch < $(ECO_PATCH)
	touch $(ECO_TREE).next/.patched
	if [ -d $(ECO_TREE) ]; then mv $(ECO_TREE) $(ECO_TREE).old; fi
	mv $(ECO_TREE).next $(ECO_TREE)
	rm -rf $(ECO_TREE).old
	python3 scripts/eco_design.py --tree $(ECO_TREE) --out $(ECO)/gibli_cpr.json

# registers whose next state the patch changes, and the kept registers whose clock leaf, scan
# enable and chain place the new ones take
ECO_CHANGED := u_loop.frequency[*] u_config.freq_hold u_config.shadow_freq_hold
ECO_PARTNERS := u_config.freq_hold=u_config.enable u_config.shadow_freq_hold=u_config.shadow_enable

include tools/eco.mk

ifneq ($(BASE),)
include tools/$(BASE).mk
endif

.PHONY: eco-synth eco-route eco-final eco-gds eco-views eco-equivalence
eco-synth: $(ECO_BLOCK)/synth.v
eco-route: $(ECO_BLOCK)/route.odb
eco-final: $(ECO_BLOCK)/final.odb
eco-gds: $(ECO_BLOCK)/final.gds
eco-views: $(ECO_VIEWS)_SS.lib
eco-equivalence: $(ECO_BLOCK)/equivalence/pass

$(ECO_BLOCK)/cone.tcl: $(ECO_BLOCK)/synth.v $(BUILD)/gibli_cpr/synth.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --registers $(ECO_BLOCK)/synth_registers.tsv \
	  --start-registers $(BUILD)/gibli_cpr/synth_registers.tsv --changed $(ECO_CHANGED) \
	  $(addprefix --partner ,$(ECO_PARTNERS)) --out $@

# The project's checks of the ECO'd block. The RTL checks run in the patched copy on its own
# benches; the layout checks run here on the ECO's layout with the tile's, every built layout
# file taken as it stands, so that no rule of the 1.0 flow remakes one from the 1.0 inputs.
ECO_CHECKS := $(ECO)/checks
ECO_SIGNOFF_RUNS := $(ECO)/signoff-runs
ECO_HANDOFF := $(ECO)/handoff
ECO_LAYOUT_FILES = $(addprefix $(ECO_BLOCK)/,final.odb final.def final.v final.spef final.gds synth.v route.log) \
  $(addprefix $(ECO_VIEWS),.sum .lef .v .spef _SS.lib _TT.lib _FF.lib) \
  $(addprefix $(BUILD)/cpr_tile/,final.odb final.def final.v final.spef final.gds place.log synth.v) \
  $(addprefix $(TILE_VIEWS),.sum .lef .v .spef _SS.lib _TT.lib _FF.lib)
eco_make = $(MAKE) -k $(addprefix -o ,$(ECO_LAYOUT_FILES) $(ECO_CHECKS)/xprop_rtl.log) LAYOUT_STAGE=final \
  CHECKS=$(ECO_CHECKS) HANDOFF=$(ECO_HANDOFF) SIGNOFF_RUNS=$(ECO_SIGNOFF_RUNS) LAYOUT_gibli_cpr=$(ECO_BLOCK) \
  BLOCK_NETLIST=$(ECO_BLOCK)/final.v BLOCK_DEF=$(ECO_BLOCK)/final.def BLOCK_SPEF=$(ECO_BLOCK)/final.spef \
  BLOCK_CHAIN_LOG=$(ECO_BLOCK)/route.log XPROP_BLOCK_NETLIST=$(ECO_BLOCK)/synth.v BLOCK_VIEWS=$(ECO_VIEWS)

.PHONY: eco-handoff eco-rtl-checks eco-checks

# The sub-make remakes a standalone constraint file whose inputs are all older, since it passes
# through the 1.0 flow's stage hashes, so files newer than their inputs are passed to it as old.
ECO_SDC_INPUTS = $(ECO_BLOCK)/final.def $(BUILD)/cpr_tile/final.def $(TILE_VIEWS)_SS.lib \
  $(wildcard constraints/*.sdc) flow/common/handoff_sdc.tcl flow/common/kit.tcl

eco-handoff: $(ECO_BLOCK)/final.gds $(ECO_VIEWS)_SS.lib $(foreach corner,$(VIEW_CORNERS),$(call kit_liberty,$(corner)))
	@mkdir -p $(ECO_HANDOFF)
	for input in $(ECO_SDC_INPUTS); do find $(ECO_HANDOFF) -name '*.sdc' ! -newer $$input -delete; done
	current=$$(find $(ECO_HANDOFF) -name '*.sdc' -printf ' -o %p'); $(eco_make) -j $(HANDOFF_JOBS) $$current handoff-views

eco-rtl-checks: $(ECO_TREE)/.patched
	cd $(ECO_TREE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	cd $(ECO_TREE) && python3 tests/gen_cases.py --check
	cd $(ECO_TREE) && python3 tests/stack/gen_stack_cases.py --check
	$(MAKE) -C $(ECO_TREE) -k GRADE= BASE= CHECKS=$(CURDIR)/$(ECO_CHECKS) stack-check control-checks $(CURDIR)/$(ECO_CHECKS)/xprop_rtl.log

eco-checks: eco-rtl-checks eco-handoff
	@mkdir -p $(ECO_SIGNOFF_RUNS)
	ln -sfn ../../signoff/cpr_tile $(ECO_SIGNOFF_RUNS)/cpr_tile
	ln -sfn ../../signoff/gibli_cpr_eco $(ECO_SIGNOFF_RUNS)/gibli_cpr
	current=$$(find $(ECO_HANDOFF) -name '*.sdc' -printf ' -o %p'); \
	  $(eco_make) $$current own-checks liberty-check flat-check floorplan-check handoff-check

# the cells that the ECO added, red over the control band's placement
$(ECO_BLOCK)/eco_cells.png: $(ECO_BLOCK)/final.def $(ECO_BLOCK)/reports/eco_cells.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TILE_VIEWS).lef --record $(ECO_BLOCK)/reports/eco_cells.txt --out $@

# Release 1.4: the loop restart, a metal-only change on the routed Release 1.3 block. Its RTL, model,
# case and document change is the patch in eco/, applied after the Release 1.1 patch to a copy; the
# change of the layout is data in eco/, which a script maps onto the block's free spares.
RESTART := $(BUILD_ROOT)/restart
RESTART_TREE := $(RESTART)/tree
RESTART_BLOCK := $(RESTART)/gibli_cpr
RESTART_VIEWS := $(RESTART_BLOCK)/views/gibli_cpr
RESTART_PATCH := eco/loop_restart.patch
RESTART_CHANGE := eco/loop_restart.toml
RESTART_START := $(BUILD_ROOT)/spare/gibli_cpr
RESTART_TILE := $(BUILD_ROOT)/spare/cpr_tile
RESTART_TILE_VIEWS := $(RESTART_TILE)/views/cpr_tile
RESTART_SPARES := $(BUILD_ROOT)/spare/handoff/spares.csv
RESTART_SOURCES = $(ECO_SOURCES) $(shell git ls-files --cached --others --exclude-standard 'doc/*.rst')
RESTART_RTL = $(addprefix $(RESTART_TREE)/,$(call design_files,gibli_cpr))
RESTART_LEFS := $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: restart-tree restart-starts restart-map restart-route restart-final restart-gds restart-views \
  restart-equivalence restart-inputs restart-rtl-checks restart-handoff restart-checks restart-spare-check restart-layers \
  restart-leakage restart-picture

restart-tree: $(RESTART_TREE)/.patched
restart-map: $(RESTART_BLOCK)/eco_map.tcl
restart-route: $(RESTART_BLOCK)/route.odb
restart-final: $(RESTART_BLOCK)/final.odb
restart-gds: $(RESTART_BLOCK)/final.gds
restart-views: $(RESTART_VIEWS)_SS.lib
restart-equivalence: $(RESTART_BLOCK)/equivalence/pass

$(RESTART)/tree.sum: FORCE
	$(call inputs_sum,$(RESTART_SOURCES) $(ECO_PATCH) $(RESTART_PATCH),)

$(RESTART_TREE)/.patched: $(RESTART)/tree.sum scripts/eco_design.py
	rm -rf $(RESTART_TREE).next $(RESTART_TREE).old
	mkdir -p $(RESTART_TREE).next
	@tar -cf - $(RESTART_SOURCES) | tar -xf - -C $(RESTART_TREE).next
	patch -p1 -s -d $(RESTART_TREE).next --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(RESTART_TREE).next --no-backup-if-mismatch < $(RESTART_PATCH)
	touch $(RESTART_TREE).next/.patched
	if [ -d $(RESTART_TREE) ]; then mv $(RESTART_TREE) $(RESTART_TREE).old; fi
	mv $(RESTART_TREE).next $(RESTART_TREE)
	rm -rf $(RESTART_TREE).old
	python3 scripts/eco_design.py --tree $(RESTART_TREE) --own-spec --out $(RESTART)/gibli_cpr.json

# the Release 1.3 files that the change starts from, made by make with the spare base's rules
restart-starts:
	$(SPARE_MAKE) spare-starts
	$(SPARE_MAKE) cpr_tile-gds gibli_cpr-gds spare-list $(RESTART_TILE_VIEWS)_SS.lib $(RESTART_START)/spare_reach.json

# the change mapped onto the nearest free spares of the start
$(RESTART_BLOCK)/eco_map.tcl: $(RESTART_CHANGE) $(RESTART_START)/final.def $(RESTART_SPARES) $(RESTART_START)/spare_reach.json \
  scripts/eco_spares.py scripts/spare_check.py
	@mkdir -p $(@D)/reports
	python3 scripts/eco_spares.py --change $(RESTART_CHANGE) --def $(RESTART_START)/final.def --lef $(RESTART_LEFS) \
	  --spares $(RESTART_SPARES) --reach $(RESTART_START)/spare_reach.json --tcl $@.next \
	  --report $(@D)/reports/eco_spares.txt --used $(@D)/spares_used.csv
	mv -f $@.next $@

$(RESTART_BLOCK)/spares_used.csv: $(RESTART_BLOCK)/eco_map.tcl ;

include tools/restart.mk

# the block with the spare tile's GDS, merged as the other blocks are
$(RESTART_BLOCK)/gds.sum: $(RESTART_BLOCK)/final.def $(RESTART_TILE)/final.gds FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) $(RESTART_TILE_VIEWS).lef $(KIT)/KLayout/asap7.lyt flow/common/merge_gds.py,$(shell klayout -v) vt=$(LAYOUT_VT))

$(RESTART_BLOCK)/final.gds: $(RESTART_BLOCK)/gds.sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(RESTART_LEFS) $(RESTART_TILE_VIEWS).lef --reference-dir $(@D)
	klayout -zz -rd design_name=gibli_cpr -rd in_def=$(@D)/final.def -rd tech_file=$(@D)/klayout.lyt \
	  -rd cell_files="$(foreach vt,$(LAYOUT_VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd macro_files=$(RESTART_TILE)/final.gds -rd out_file=$@ -r flow/common/merge_gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }

# everything that the sign-off of the restart reads
restart-inputs: restart-starts restart-tree restart-gds restart-views $(RESTART_BLOCK)/synth.v

# The project's checks of the block with the restart. The RTL checks run in the patched copy on its
# own benches; the layout checks run in the spare base's make on this layout with the spare tile,
# every built layout file taken as it stands, so that no rule of the spare base remakes one.
RESTART_CHECKS := $(RESTART)/checks
RESTART_SIGNOFF_RUNS := $(RESTART)/signoff-runs
RESTART_HANDOFF := $(RESTART)/handoff
RESTART_LAYOUT_FILES = $(addprefix $(RESTART_BLOCK)/,final.odb final.def final.v final.spef final.gds synth.v route.log) \
  $(addprefix $(RESTART_VIEWS),.sum .lef .v .spef _SS.lib _TT.lib _FF.lib) \
  $(addprefix $(RESTART_TILE)/,final.odb final.def final.v final.spef final.gds) \
  $(addprefix $(RESTART_TILE_VIEWS),.sum .lef .v .spef _SS.lib _TT.lib _FF.lib) $(RESTART_HANDOFF)/spares.csv
restart_make = $(SPARE_MAKE) -k $(addprefix -o ,$(RESTART_LAYOUT_FILES) $(RESTART_CHECKS)/xprop_rtl.log) LAYOUT_STAGE=final \
  CHECKS=$(RESTART_CHECKS) HANDOFF=$(RESTART_HANDOFF) SIGNOFF_RUNS=$(RESTART_SIGNOFF_RUNS) LAYOUT_gibli_cpr=$(RESTART_BLOCK) \
  BLOCK_NETLIST=$(RESTART_BLOCK)/final.v BLOCK_DEF=$(RESTART_BLOCK)/final.def BLOCK_SPEF=$(RESTART_BLOCK)/final.spef \
  BLOCK_CHAIN_LOG=$(RESTART_BLOCK)/route.log XPROP_BLOCK_NETLIST=$(RESTART_BLOCK)/synth.v BLOCK_VIEWS=$(RESTART_VIEWS)

# the spare list of the hand-off, with the spares that the restart took marked
$(RESTART_HANDOFF)/spares.csv: $(RESTART_START)/final.def $(RESTART_BLOCK)/final.def $(RESTART_BLOCK)/spares_used.csv \
  $(RESTART_TILE)/final.def scripts/spare_list.py scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --level cpr_tile $(RESTART_TILE)/final.def --level gibli_cpr $(RESTART_BLOCK)/final.def \
	  --used $(RESTART_BLOCK)/spares_used.csv --out $@

# The sub-make remakes a standalone constraint file whose inputs are all older, since it passes
# through the spare base's stage hashes, so files newer than their inputs are passed to it as old.
RESTART_SDC_INPUTS = $(RESTART_BLOCK)/final.def $(RESTART_TILE)/final.def $(RESTART_TILE_VIEWS)_SS.lib \
  $(wildcard constraints/*.sdc) flow/common/handoff_sdc.tcl flow/common/kit.tcl

restart-handoff: restart-gds restart-views $(RESTART_HANDOFF)/spares.csv $(foreach corner,$(VIEW_CORNERS),$(call kit_liberty,$(corner)))
	@mkdir -p $(RESTART_HANDOFF)
	for input in $(RESTART_SDC_INPUTS); do find $(RESTART_HANDOFF) -name '*.sdc' ! -newer $$input -delete; done
	current=$$(find $(RESTART_HANDOFF) -name '*.sdc' -printf ' -o %p'); $(restart_make) -j $(HANDOFF_JOBS) $$current handoff-views

restart-rtl-checks: $(RESTART_TREE)/.patched
	cd $(RESTART_TREE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	cd $(RESTART_TREE) && python3 tests/gen_cases.py --check
	cd $(RESTART_TREE) && python3 tests/stack/gen_stack_cases.py --check
	$(MAKE) -C $(RESTART_TREE) -k GRADE= BASE= CHECKS=$(CURDIR)/$(RESTART_CHECKS) stack-check control-checks \
	  $(CURDIR)/$(RESTART_CHECKS)/xprop_rtl.log

# the spares left free against the plan, the used ones connected and the rest tied
restart-spare-check: $(RESTART_BLOCK)/final.def $(RESTART_BLOCK)/spares_used.csv $(RESTART_START)/spare_reach.json
	python3 scripts/spare_check.py --def $< --lef $(RESTART_LEFS) --level gibli_cpr --reach $(RESTART_START)/spare_reach.json \
	  --modules $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["anchors"]))' $(RESTART_START)/spare_grid.json) \
	  --mix INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x2 AO22x1 SDFHx1 --used $(RESTART_BLOCK)/spares_used.csv

# the mask layers whose shapes differ from Release 1.3, which must be metal and via layers alone
RESTART_METAL_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

restart-layers: $(RESTART_START)/final.gds $(RESTART_BLOCK)/final.gds scripts/gds_layers.py
	python3 scripts/gds_layers.py $(RESTART_START)/final.gds $(RESTART_BLOCK)/final.gds --top gibli_cpr \
	  --expect-only $(RESTART_METAL_LAYERS) | tee $(RESTART_CHECKS)/layers.txt

# the spares that the restart took, red over the control band's placement
$(RESTART_BLOCK)/restart_cells.txt: $(RESTART_BLOCK)/spares_used.csv
	awk -F, 'NR > 1 { print "added cell", $$1, $$3 }' $< > $@
	test -s $@

$(RESTART_BLOCK)/restart_cells.png: $(RESTART_BLOCK)/final.def $(RESTART_BLOCK)/restart_cells.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(RESTART_LEFS) $(RESTART_TILE_VIEWS).lef --record $(RESTART_BLOCK)/restart_cells.txt \
	  --scale 14 --margin 3 --out $@

restart-picture: $(RESTART_BLOCK)/restart_cells.png

# leakage of the block with its tiles at TT and SS, for the integration notes
restart-leakage:
	$(restart_make) leakage

restart-checks: restart-rtl-checks restart-handoff restart-equivalence
	@mkdir -p $(RESTART_SIGNOFF_RUNS) $(RESTART_CHECKS)
	ln -sfn ../../spare/signoff/cpr_tile $(RESTART_SIGNOFF_RUNS)/cpr_tile
	ln -sfn ../signoff/gibli_cpr $(RESTART_SIGNOFF_RUNS)/gibli_cpr
	current=$$(find $(RESTART_HANDOFF) -name '*.sdc' -printf ' -o %p'); \
	  $(restart_make) $$current own-checks liberty-check flat-check floorplan-check handoff-check
	$(MAKE) restart-spare-check restart-layers

# Release 1.6: everything that its two sign-offs read, and its hand-off
.PHONY: low-power-inputs low-power-handoff released-starts
low-power-inputs: released-starts
	$(LOW_POWER_MAKE) low-power-layouts
	$(LOW_POWER_MAKE) cpr_tile-gds gibli_cpr-gds $(LOW_POWER_ROOT)/cpr_tile/views/cpr_tile_SS.lib

# The [frozen] tables of Release 1.6 start from the routed Release 1.3 levels, which the sources and
# Makefile of commit c3093e7 rebuild in a clone of their own, since these sources replace theirs.
RELEASED_COMMIT := c3093e7
RELEASED_SOURCE := $(BUILD_ROOT)/released/$(RELEASED_COMMIT)

released-starts: $(RELEASED_SOURCE)/.checked-out
	$(MAKE) -C $(RELEASED_SOURCE) GRADE= BASE= low-power-frozen-starts

$(RELEASED_SOURCE)/.checked-out:
	rm -rf $(RELEASED_SOURCE)
	git clone -q --no-checkout . $(RELEASED_SOURCE)
	git -C $(RELEASED_SOURCE) checkout -q $(RELEASED_COMMIT)
	touch $@

low-power-handoff: low-power-inputs
	$(LOW_POWER_MAKE) -j $(HANDOFF_JOBS) handoff-views

ifneq ($(BASE),)
include flow/$(BASE)/rules.mk
endif
