# the ECO of Release 1.1: synthesis of the patched top, its stage on the routed 1.0 block, and the
# stages of the block's flow that follow it, run on the ECO's folder

ECO_VIEWS := $(ECO_BLOCK)/views/gibli_cpr
ECO_RTL = $(addprefix $(ECO_TREE)/,$(patsubst $(ECO_TREE)/%,%,$(gibli_cpr_RTL)))

$(ECO_BLOCK)/synth.sum: $(ECO_TREE)/.patched FORCE
	$(call inputs_sum,$(ECO_RTL) constraints/gibli_cpr_func.sdc tools/synth.tcl,$(gatesyn_version) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) blackbox=cpr_tile)

$(ECO_BLOCK)/synth.v: $(ECO_BLOCK)/synth.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=gibli_cpr SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_BLACKBOX=cpr_tile \
	SYNTH_SDC=constraints/gibli_cpr_func.sdc SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) KIT=$(KIT) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(ECO_BLOCK)/synth_registers.tsv: $(ECO_BLOCK)/synth.v ;

$(ECO_BLOCK)/route.sum: $(BUILD)/gibli_cpr/final.odb $(ECO_BLOCK)/cone.tcl FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) flow/gibli_cpr_eco/eco.tcl flow/gibli_cpr/settings.tcl $(FLOW_COMMON) \
	  $(LAYOUT_HOOKS) $(gibli_cpr_STAGE_INPUTS),$(laypnr_version) vt=$(LAYOUT_VT))

$(ECO_BLOCK)/route.odb: $(ECO_BLOCK)/route.sum
	$(call run_layout,gibli_cpr,$(ECO_BLOCK)/route.log,flow/gibli_cpr_eco/eco.tcl,\
	  BUILD_DIR=$(ECO_BLOCK) ECO_START=$(BUILD)/gibli_cpr/final.odb)

$(ECO_BLOCK)/final.sum: $(ECO_BLOCK)/route.odb FORCE
	$(call inputs_sum,$< flow/gibli_cpr/final.tcl flow/gibli_cpr/settings.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
	  $(gibli_cpr_STAGE_INPUTS),$(laypnr_version) vt=$(LAYOUT_VT))

$(ECO_BLOCK)/final.odb: $(ECO_BLOCK)/final.sum
	$(call run_layout,gibli_cpr,$(ECO_BLOCK)/final.log,flow/gibli_cpr/final.tcl,BUILD_DIR=$(ECO_BLOCK))

$(ECO_BLOCK)/final.def $(ECO_BLOCK)/final.v $(ECO_BLOCK)/final.spef: $(ECO_BLOCK)/final.odb ;

$(ECO_VIEWS).sum: $(ECO_BLOCK)/final.odb FORCE
	$(call inputs_sum,$< constraints/gibli_cpr_func.sdc flow/common/views.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
	  $(TILE_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)_$(corner).lib),$(laypnr_version) vt=$(LAYOUT_VT))

$(ECO_VIEWS)_SS.lib: $(ECO_VIEWS).sum
	sed -e '/^set_driving_cell/d' constraints/gibli_cpr_func.sdc > $(@D)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call run_layout,gibli_cpr,$(@D)/views_$(corner).log,flow/common/views.tcl,\
	  BUILD_DIR=$(ECO_BLOCK) CORNER=$(corner) VIEW_STAGE=final VIEW_SDC=$(@D)/views.sdc);)

$(ECO_VIEWS).lef $(ECO_VIEWS).v $(ECO_VIEWS).spef $(ECO_VIEWS)_TT.lib $(ECO_VIEWS)_FF.lib: $(ECO_VIEWS)_SS.lib ;

# the ECO'd block's routed netlist against the patched RTL, with scan held off and its outputs left
# out, as the synthesized netlists are proved; the layout's repair rebuilt some cones of the 1.0
# block (u_config.spacing) into forms that are equal only in states that a reset reaches, so
# this proof starts both designs from the reset, held over the two reset registers' delay
ECO_RESET_CYCLES := 4

$(ECO_BLOCK)/equivalence/pass: $(ECO_BLOCK)/final.v $(ECO_BLOCK)/synth.v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top gibli_cpr $(addprefix --lib ,$(slow_liberty)) --blackbox cpr_tile \
	  --remove-port scan_out --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(ECO_RTL) 2> $(@D)/ref.log || { cat $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $< $(@D)/in/synth.v gibli_cpr scan_out
	cp -r $(ECO_BLOCK)/stages $(@D)/in/stages
	sed -e 's/@TOP@/gibli_cpr/g' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(slow_liberty),'$(lib)'))|" tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	printf 'reset: {rst_n: 0}\nreset_cycles: $(ECO_RESET_CYCLES)\n' >> $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $(@D)/run.log
	touch $@
