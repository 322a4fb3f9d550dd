GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

gatesyn_version = $(shell $(GATESYN) --version)
laypnr_version = $(shell $(LAYPNR) --version)

SYNTH_EFFORT := high

slow_liberty = $(foreach vt,$(SYNTH_VT),$(foreach part,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz,\
  $(KIT)/lib/NLDM/asap7sc7p5t_$(part)))

LAYOUT_HOOKS ?= tools/layout.tcl

layout_env = KIT=$(KIT) PLATFORM_DIR=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(PLACE_THREADS) \
  BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) MACRO_VIEWS="$($(1)_MACROS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  FUNC_SDC=$($(1)_FUNC_SDC) $($(1)_LAYOUT_ENV)

# $(call run_layout,LEVEL,LOG,SCRIPT,MORE ENVIRONMENT)
run_layout = $(call layout_env,$(1)) $(4) $(LAYPNR) -exit -no_splash -threads $(PLACE_THREADS) -log $(2) $(3) > /dev/null \
  || { tail -30 $(2); exit 1; }

# synthesis; a variant may give a script of its own, and inputs and settings of each level
SYNTH_SCRIPT ?= tools/synth.tcl

$(BUILD)/%/synth.sum: FORCE
	$(call inputs_sum,$($*_RTL) $($*_FUNC_SDC) $(SYNTH_SCRIPT) $($*_SYNTH_INPUTS),$(gatesyn_version) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) blackbox=$($*_BLACKBOX) $($*_SYNTH_ENV))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$($*_RTL)" SYNTH_BLACKBOX="$($*_BLACKBOX)" \
	SYNTH_SDC=$($*_FUNC_SDC) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) KIT=$(KIT) $($*_SYNTH_ENV) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# layout stages: $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS); a variant of the flow may route from
# another start
cpr_tile_ROUTE_SCRIPT ?= flow/cpr_tile/route.tcl
cpr_tile_ROUTE_INPUTS ?= $(BUILD)/cpr_tile/grt.odb $(cpr_tile_FUNC_SDC)
gibli_cpr_ROUTE_SCRIPT ?= flow/gibli_cpr/route.tcl
gibli_cpr_ROUTE_INPUTS ?= $(BUILD)/gibli_cpr/grt.odb $(gibli_cpr_STAGE_INPUTS)

define layout_stage
$(BUILD)/$(1)/$(2).sum: $(filter $(BUILD)/%,$(4)) FORCE
	$$(call inputs_sum,$(4) $(3) $(FLOW_COMMON) $(LAYOUT_HOOKS) $(wildcard flow/$(1)/setup.tcl) $$($(1)_LAYOUT_INPUTS),$$(laypnr_version) vt=$(LAYOUT_VT) $$($(1)_LAYOUT_ENV))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call run_layout,$(1),$(BUILD)/$(1)/$(2).log,$(3))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef

$(eval $(call layout_stage,cpr_tile,floorplan,flow/cpr_tile/floorplan.tcl,$(BUILD)/cpr_tile/synth.v $(cpr_tile_FUNC_SDC)))
$(eval $(call layout_stage,cpr_tile,pdn,$(cpr_tile_PDN_SCRIPT),$(BUILD)/cpr_tile/floorplan.odb $(cpr_tile_PDN_INPUTS)))
$(eval $(call layout_stage,cpr_tile,place,flow/cpr_tile/place.tcl,$(BUILD)/cpr_tile/pdn.odb $(cpr_tile_FUNC_SDC)))
$(eval $(call layout_stage,cpr_tile,cts,flow/cpr_tile/cts.tcl,$(BUILD)/cpr_tile/place.odb $(cpr_tile_FUNC_SDC)))
$(eval $(call layout_stage,cpr_tile,eco,flow/cpr_tile/eco.tcl,$(BUILD)/cpr_tile/cts.odb $(cpr_tile_FUNC_SDC)))
$(eval $(call layout_stage,cpr_tile,grt,flow/cpr_tile/grt.tcl,$(BUILD)/cpr_tile/eco.odb $(cpr_tile_FUNC_SDC)))
$(eval $(call layout_stage,cpr_tile,route,$(cpr_tile_ROUTE_SCRIPT),$(cpr_tile_ROUTE_INPUTS)))
$(eval $(call layout_stage,cpr_tile,final,flow/cpr_tile/final.tcl,$(BUILD)/cpr_tile/route.odb $(cpr_tile_FUNC_SDC)))

$(eval $(call layout_stage,gibli_cpr,pdn,flow/gibli_cpr/setup.tcl,$(BUILD)/gibli_cpr/synth.v $(gibli_cpr_FUNC_SDC) \
  $(TILE_VIEWS).lef $(TILE_VIEWS)_SS.lib flow/gibli_cpr/floorplan.tcl flow/gibli_cpr/pdn.tcl))
$(eval $(call layout_stage,gibli_cpr,place,flow/gibli_cpr/place.tcl,$(BUILD)/gibli_cpr/pdn.odb $(gibli_cpr_STAGE_INPUTS)))
$(eval $(call layout_stage,gibli_cpr,cts,flow/gibli_cpr/cts.tcl,$(BUILD)/gibli_cpr/place.odb $(gibli_cpr_STAGE_INPUTS) \
  flow/gibli_cpr/clock.tcl))
$(eval $(call layout_stage,gibli_cpr,eco,flow/gibli_cpr/eco.tcl,$(BUILD)/gibli_cpr/cts.odb $(gibli_cpr_STAGE_INPUTS)))
$(eval $(call layout_stage,gibli_cpr,grt,flow/gibli_cpr/grt.tcl,$(BUILD)/gibli_cpr/eco.odb $(gibli_cpr_STAGE_INPUTS)))
$(eval $(call layout_stage,gibli_cpr,route,$(gibli_cpr_ROUTE_SCRIPT),$(gibli_cpr_ROUTE_INPUTS)))
$(eval $(call layout_stage,gibli_cpr,final,flow/gibli_cpr/final.tcl,$(BUILD)/gibli_cpr/route.odb $(gibli_cpr_STAGE_INPUTS)))

$(BUILD)/gibli_cpr/floorplan.odb $(BUILD)/gibli_cpr/floorplan.def: $(BUILD)/gibli_cpr/pdn.odb ;
$(BUILD)/gibli_cpr/final.v $(BUILD)/gibli_cpr/final.spef: $(BUILD)/gibli_cpr/final.odb ;

# the block's clock seen flat, with the routed tiles' netlist and parasitics under each instance
$(LAYOUT_gibli_cpr)/reports/flat_%.rpt: $(LAYOUT_gibli_cpr)/final.odb $(TILE_VIEWS).v $(TILE_VIEWS).spef flow/gibli_cpr/flat.tcl
	$(call run_layout,gibli_cpr,$(LAYOUT_gibli_cpr)/flat_$*.log,flow/gibli_cpr/flat.tcl,\
	  BUILD_DIR=$(LAYOUT_gibli_cpr) FLAT_CORNER=$* FLAT_TILE_NETLIST=$(TILE_VIEWS).v FLAT_TILE_SPEF=$(TILE_VIEWS).spef)

# views of the routed tile, a session for each corner, from its constraints without drivers
$(TILE_VIEWS).sum: $(BUILD)/cpr_tile/$(TILE_VIEW_STAGE).odb FORCE
	$(call inputs_sum,$< $(cpr_tile_FUNC_SDC) flow/common/views.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS),$(laypnr_version) vt=$(LAYOUT_VT))

$(TILE_VIEWS)_SS.lib: $(TILE_VIEWS).sum
	sed -e '/^set_driving_cell/d' $(cpr_tile_FUNC_SDC) > $(@D)/views.sdc
	$(foreach corner,SS TT FF,$(call run_layout,cpr_tile,$(@D)/views_$(corner).log,flow/common/views.tcl,\
	  CORNER=$(corner) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_SDC=$(@D)/views.sdc);)

$(TILE_VIEWS).lef $(TILE_VIEWS).v $(TILE_VIEWS).spef $(TILE_VIEWS)_TT.lib $(TILE_VIEWS)_FF.lib: $(TILE_VIEWS)_SS.lib ;

# constraints that match nothing, unconstrained ends and open supply pins, in every mode
$(BUILD)/%/checks.ok: $(BUILD)/%/place.odb constraints/%$(GRADE_SUFFIX)_func.sdc constraints/%_shift.sdc flow/common/checks.tcl
	rm -f $@
	$(foreach mode,func shift,$(call run_layout,$*,$(@D)/checks_$(mode).log,flow/common/checks.tcl,\
	  CHECK_MODE=$(mode) CHECK_STAGE=place CHECK_SDC=$(call mode_sdc,$*,$(mode)));)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(@D)/checks_func.log $(@D)/checks_shift.log
	touch $@

# equivalence of the synthesized netlist with the RTL, in the checker's own folder with its inputs one below
$(BUILD)/%/equivalence/pass: $(BUILD)/%/synth.v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top $* $(addprefix --lib ,$(slow_liberty)) $(addprefix --blackbox ,$($*_BLACKBOX)) \
	  --remove-port scan_out --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $($*_RTL) 2> $(@D)/ref.log || { cat $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $< $(@D)/in/synth.v $* scan_out
	cp -r $(<D)/stages $(@D)/in/stages
	sed -e 's/@TOP@/$*/g' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(slow_liberty),'$(lib)'))|" tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $(@D)/run.log
	touch $@

# the project's own checks: netlists of layouts, simulations and power

POPPY := poppy
poppy_version = $(shell $(POPPY) --version)
simulate = timeout $(CHECK_TIMEOUT) $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) -nospecify $(CELL_MODELS)

# the placed netlist, written from its database
$(BUILD)/%/place.v: $(BUILD)/%/place.odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST=$@ $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) -log $@.log scripts/write_netlist.tcl > /dev/null \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

$(CHECKS)/scan_cpr_tile.log: $(CHECKS)/sim/cpr_tile_layout.v rtl/cpr_pkg.sv tests/scan/scan_shift.sv tests/scan/cpr_tile_scan_tb.sv FORCE
	$(simulate) $(filter-out FORCE,$^) --top cpr_tile_scan_tb +period_ns=$(SHIFT_PERIOD_NS) > $@ 2>&1 || { tail -20 $@; exit 1; }

$(CHECKS)/scan_gibli_cpr.log: $(CHECKS)/sim/cpr_tile_layout.v $(CHECKS)/sim/gibli_cpr_layout.v rtl/cpr_pkg.sv \
  tests/scan/scan_shift.sv tests/scan/gibli_cpr_scan_tb.sv FORCE
	$(simulate) $(filter-out FORCE,$^) --top gibli_cpr_scan_tb +period_ns=$(SHIFT_PERIOD_NS) > $@ 2>&1 || { tail -20 $@; exit 1; }

$(CHECKS)/xprop_rtl.log: $(gibli_cpr_RTL) tb/cpr_bench_pkg.sv tests/xprop/gibli_cpr_xprop_tb.sv FORCE
	$(simulate) $(filter-out FORCE,$^) --top gibli_cpr_xprop_tb > $@ 2>&1 || { tail -20 $@; exit 1; }

$(CHECKS)/xprop_netlist.log: $(CHECKS)/sim/cpr_tile_synth.v $(CHECKS)/sim/gibli_cpr_synth.v rtl/cpr_pkg.sv \
  tb/cpr_bench_pkg.sv tests/xprop/gibli_cpr_xprop_tb.sv FORCE
	$(simulate) $(filter-out FORCE,$^) --top gibli_cpr_xprop_tb > $@ 2>&1 || { tail -20 $@; exit 1; }

# four instances in a column against four chained models, every case under tests/stack/cases
STACK_CASES = $(subst $(space),$(comma),$(sort $(basename $(notdir $(wildcard tests/stack/cases/*.stim)))))

$(CHECKS)/stack.log: $(gibli_cpr_RTL) tb/cpr_bench_pkg.sv tests/stack/gibli_cpr_stack_tb.sv FORCE
	@mkdir -p $(@D)
	@test -n '$(STACK_CASES)' || { echo 'stack: no cases in tests/stack/cases'; exit 1; }
	$(simulate) $(filter-out FORCE,$^) --top gibli_cpr_stack_tb +case=$(STACK_CASES) > $@ 2>&1 || { tail -20 $@; exit 1; }
	@tail -1 $@ | grep -qx 'BENCH PASS' || { tail -20 $@; exit 1; }

# the block testbench on the RTL with the assertions on the top's control bound in, run by run as in
# sign-off, which builds the bench without them because it refuses a bind into the design
CONTROL_CHECK_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  designs/gibli_cpr.json)

.PHONY: control-checks

control-checks: $(gibli_cpr_RTL) tb/cpr_bench_pkg.sv tb/gibli_cpr_tb.sv
	@mkdir -p $(CHECKS)/control
	@test -n '$(CONTROL_CHECK_RUNS)' || { echo 'control-checks: no runs read from designs/gibli_cpr.json'; exit 1; }
	for run in $(CONTROL_CHECK_RUNS); do \
	  log=$(CHECKS)/control/$${run#+}.log; \
	  $(simulate) +define+GIBLI_CPR_CONTROL_CHECKS $^ --top gibli_cpr_tb $$run > $$log 2>&1 \
	    && tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	done

# activity of the layout netlists in a window of the workload case, at full load and disabled
$(CHECKS)/power/sim.sum: $(CHECKS)/sim/cpr_tile_layout.v $(CHECKS)/sim/gibli_cpr_layout.v FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) rtl/cpr_pkg.sv tb/cpr_bench_pkg.sv tests/power/gibli_cpr_power_tb.sv \
	  tests/cases/workload.stim tests/cases/workload.exp \
	  $(CELL_MODELS),$(poppy_version) first=$(POWER_FIRST) cycles=$(POWER_CYCLES) $(POWER_PLUSARGS))

$(CHECKS)/power/%.vcd: $(CHECKS)/power/sim.sum
	$(simulate) $(CHECKS)/sim/cpr_tile_layout.v $(CHECKS)/sim/gibli_cpr_layout.v rtl/cpr_pkg.sv tb/cpr_bench_pkg.sv \
	  tests/power/gibli_cpr_power_tb.sv --top gibli_cpr_power_tb +mode=$* +first=$(POWER_FIRST) +length=$(POWER_CYCLES) $(POWER_PLUSARGS) +dump=$@ > $(@D)/$*.sim.log 2>&1 \
	  || { tail -20 $(@D)/$*.sim.log; rm -f $@; exit 1; }

$(CHECKS)/power/%.sim.log: $(CHECKS)/power/%.vcd ;

# the dump holds nets and no pins, which the router gives to their pins only when told
POWER_VCD_OPTIONS := -nets

$(CHECKS)/power/layout.sum: $(TILE_DEF) $(BLOCK_DEF) $(TILE_SPEF) $(BLOCK_SPEF) $(TILE_VIEWS).lef $(TILE_VIEWS)_TT.lib FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) scripts/power.tcl flow/common/kit.tcl $(cpr_tile_FUNC_SDC) \
	  $(gibli_cpr_FUNC_SDC),$(laypnr_version) vt=$(LAYOUT_VT) vcd=$(POWER_VCD_OPTIONS))

power_run = KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(CHECK_THREADS) POWER_VCD=$< POWER_REPORT=$@ \
  POWER_VCD_OPTIONS="$(POWER_VCD_OPTIONS)" \
  $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) -log $(@:.rpt=.log) scripts/power.tcl > /dev/null \
  || { tail -20 $(@:.rpt=.log); rm -f $@; exit 1; }

$(CHECKS)/power/%_tiles.rpt: $(CHECKS)/power/%.vcd $(CHECKS)/power/layout.sum
	LEVEL=cpr_tile POWER_SDC=$(cpr_tile_FUNC_SDC) POWER_DEF=$(TILE_DEF) POWER_SPEF=$(TILE_SPEF) MACRO_VIEWS= \
	POWER_SCOPES="$(foreach tile,$(shell seq 0 $$(($(TILES) - 1))),gibli_cpr_power_tb/dut/u_tile[$(tile)])" $(power_run)

$(CHECKS)/power/%_top.rpt: $(CHECKS)/power/%.vcd $(CHECKS)/power/layout.sum
	LEVEL=gibli_cpr POWER_SDC=$(gibli_cpr_FUNC_SDC) POWER_DEF=$(BLOCK_DEF) POWER_SPEF=$(BLOCK_SPEF) MACRO_VIEWS=$(TILE_VIEWS) POWER_SCOPES=gibli_cpr_power_tb/dut \
	  $(power_run)

# views of the routed block, made as the tile's
$(BLOCK_VIEWS).sum: $(BUILD)/gibli_cpr/$(BLOCK_VIEW_STAGE).odb FORCE
	$(call inputs_sum,$< $(gibli_cpr_FUNC_SDC) flow/common/views.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
	  $(TILE_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)_$(corner).lib),$(laypnr_version) vt=$(LAYOUT_VT))

$(BLOCK_VIEWS)_SS.lib: $(BLOCK_VIEWS).sum
	sed -e '/^set_driving_cell/d' $(gibli_cpr_FUNC_SDC) > $(@D)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call run_layout,gibli_cpr,$(@D)/views_$(corner).log,flow/common/views.tcl,\
	  CORNER=$(corner) VIEW_STAGE=$(BLOCK_VIEW_STAGE) VIEW_SDC=$(@D)/views.sdc);)

$(BLOCK_VIEWS).lef $(BLOCK_VIEWS).v $(BLOCK_VIEWS).spef $(BLOCK_VIEWS)_TT.lib $(BLOCK_VIEWS)_FF.lib: $(BLOCK_VIEWS)_SS.lib ;

# port timing of each level's hand-off netlist and SPEF, with the level's functional constraints
liberty_check_run = KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(CHECK_THREADS) CORNER=$* CHECK_TABLE=$@ \
  $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) -log $(@:.tsv=.log) scripts/liberty_check.tcl > /dev/null \
  || { tail -20 $(@:.tsv=.log); rm -f $@; exit 1; }

$(CHECKS)/liberty/cpr_tile_%.tsv: $(HANDOFF)/cpr_tile.v $(HANDOFF)/cpr_tile.spef $(cpr_tile_FUNC_SDC) \
  scripts/liberty_check.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	LEVEL=cpr_tile MACRO_VIEWS= CHECK_NETLIST=$(HANDOFF)/cpr_tile.v CHECK_SPEF=$(HANDOFF)/cpr_tile.spef \
	  CHECK_SDC=$(cpr_tile_FUNC_SDC) $(liberty_check_run)

$(CHECKS)/liberty/gibli_cpr_%.tsv: $(HANDOFF)/gibli_cpr.v $(HANDOFF)/gibli_cpr.spef $(HANDOFF)/cpr_tile.lef $(HANDOFF)/cpr_tile_%.lib \
  $(gibli_cpr_FUNC_SDC) scripts/liberty_check.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	LEVEL=gibli_cpr MACRO_VIEWS=$(HANDOFF)/cpr_tile CHECK_NETLIST=$(HANDOFF)/gibli_cpr.v CHECK_SPEF=$(HANDOFF)/gibli_cpr.spef \
	  CHECK_SDC=$(gibli_cpr_FUNC_SDC) $(liberty_check_run)
