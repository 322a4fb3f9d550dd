GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

gatesyn_version = $(shell $(GATESYN) --version)
laypnr_version = $(shell $(LAYPNR) --version)

SYNTH_EFFORT := high

slow_liberty = $(foreach vt,$(SYNTH_VT),$(foreach part,SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz,\
  $(KIT)/lib/NLDM/asap7sc7p5t_$(part)))

layout_env = KIT=$(KIT) PLATFORM_DIR=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" THREADS=$(PLACE_THREADS) \
  BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) MACRO_VIEWS="$($(1)_MACROS)"

# $(call run_layout,LEVEL,LOG,SCRIPT,MORE ENVIRONMENT)
run_layout = $(call layout_env,$(1)) $(4) $(LAYPNR) -exit -no_splash -threads $(PLACE_THREADS) -log $(2) $(3) > /dev/null \
  || { tail -30 $(2); exit 1; }

# synthesis

$(BUILD)/%/synth.sum: FORCE
	$(call inputs_sum,$($*_RTL) constraints/$*_func.sdc tools/synth.tcl,$(gatesyn_version) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) blackbox=$($*_BLACKBOX))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_FILES="$($*_RTL)" SYNTH_BLACKBOX="$($*_BLACKBOX)" \
	SYNTH_SDC=constraints/$*_func.sdc SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) KIT=$(KIT) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# layout stages: $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(filter $(BUILD)/%,$(4)) FORCE
	$$(call inputs_sum,$(4) $(3) $(FLOW_COMMON) $(wildcard flow/$(1)/setup.tcl),$$(laypnr_version) vt=$(LAYOUT_VT))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call run_layout,$(1),$(BUILD)/$(1)/$(2).log,$(3))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef

$(eval $(call layout_stage,cpr_tile,floorplan,flow/cpr_tile/floorplan.tcl,$(BUILD)/cpr_tile/synth.v constraints/cpr_tile_func.sdc))
$(eval $(call layout_stage,cpr_tile,pdn,flow/cpr_tile/pdn.tcl,$(BUILD)/cpr_tile/floorplan.odb))
$(eval $(call layout_stage,cpr_tile,place,flow/cpr_tile/place.tcl,$(BUILD)/cpr_tile/pdn.odb constraints/cpr_tile_func.sdc))
$(eval $(call layout_stage,cpr_tile,cts,flow/cpr_tile/cts.tcl,$(BUILD)/cpr_tile/place.odb constraints/cpr_tile_func.sdc))
$(eval $(call layout_stage,cpr_tile,eco,flow/cpr_tile/eco.tcl,$(BUILD)/cpr_tile/cts.odb constraints/cpr_tile_func.sdc))

$(eval $(call layout_stage,gibli_cpr,pdn,flow/gibli_cpr/setup.tcl,$(BUILD)/gibli_cpr/synth.v constraints/gibli_cpr_func.sdc \
  $(TILE_VIEWS).lef $(TILE_VIEWS)_SS.lib flow/gibli_cpr/floorplan.tcl flow/gibli_cpr/pdn.tcl))
$(eval $(call layout_stage,gibli_cpr,place,flow/gibli_cpr/place.tcl,$(BUILD)/gibli_cpr/pdn.odb constraints/gibli_cpr_func.sdc))

$(BUILD)/gibli_cpr/floorplan.odb $(BUILD)/gibli_cpr/floorplan.def: $(BUILD)/gibli_cpr/pdn.odb ;

# views of the placed tile, a session for each corner, from its constraints without drivers
# and without the scan exceptions, which the top sets for itself
$(TILE_VIEWS).sum: $(BUILD)/cpr_tile/$(TILE_VIEW_STAGE).odb FORCE
	$(call inputs_sum,$< constraints/cpr_tile_func.sdc flow/common/views.tcl $(FLOW_COMMON),$(laypnr_version) vt=$(LAYOUT_VT))

$(TILE_VIEWS)_SS.lib: $(TILE_VIEWS).sum
	sed -e '/^set_driving_cell/d' -e '/^set_false_path/d' constraints/cpr_tile_func.sdc > $(@D)/views.sdc
	$(foreach corner,SS TT FF,$(call run_layout,cpr_tile,$(@D)/views_$(corner).log,flow/common/views.tcl,\
	  CORNER=$(corner) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_SDC=$(@D)/views.sdc);)

$(TILE_VIEWS).lef $(TILE_VIEWS)_TT.lib $(TILE_VIEWS)_FF.lib: $(TILE_VIEWS)_SS.lib ;

# constraints that match nothing, unconstrained ends and open supply pins, in every mode
$(BUILD)/%/checks.ok: $(BUILD)/%/place.odb constraints/%_func.sdc constraints/%_shift.sdc flow/common/checks.tcl
	rm -f $@
	$(foreach mode,func shift,$(call run_layout,$*,$(@D)/checks_$(mode).log,flow/common/checks.tcl,\
	  CHECK_MODE=$(mode) CHECK_STAGE=place CHECK_SDC=constraints/$*_$(mode).sdc);)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(@D)/checks_func.log $(@D)/checks_shift.log
	touch $@

# equivalence of the synthesized netlist with the RTL, in the checker's own folder with its inputs one below
$(BUILD)/%/eqcheck/pass: $(BUILD)/%/synth.v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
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
