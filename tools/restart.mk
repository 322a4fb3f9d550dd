# the loop restart of Release 1.4: synthesis of the patched top, the metal-only stage on the routed
# Release 1.3 block, and the stages of the block's flow that follow it, run in the restart's folder

RESTART_ENV = BUILD_DIR=$(RESTART_BLOCK) MACRO_VIEWS=$(RESTART_TILE_VIEWS)

# the patched RTL, synthesized as the block is, for the proof of the routed netlist
$(RESTART_BLOCK)/synth.sum: $(RESTART_TREE)/.patched FORCE
	$(call inputs_sum,$(RESTART_RTL) constraints/gibli_cpr_func.sdc tools/synth.tcl,$(gatesyn_version) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) blackbox=cpr_tile)

$(RESTART_BLOCK)/synth.v: $(RESTART_BLOCK)/synth.sum
	rm -rf $(@D)/stages
	SYNTH_TOP=gibli_cpr SYNTH_OUT=$(@D) SYNTH_FILES="$(RESTART_RTL)" SYNTH_BLACKBOX=cpr_tile \
	SYNTH_SDC=constraints/gibli_cpr_func.sdc SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) KIT=$(KIT) \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# the change on the routed start, then fill and extraction as in the flow
$(RESTART_BLOCK)/route.sum: $(RESTART_START)/final.odb $(RESTART_BLOCK)/eco_map.tcl FORCE
	$(call inputs_sum,$(filter-out FORCE,$^) flow/restart/eco.tcl flow/gibli_cpr/settings.tcl $(FLOW_COMMON) \
	  $(LAYOUT_HOOKS) constraints/gibli_cpr_func.sdc $(RESTART_TILE_VIEWS)_SS.lib,$(laypnr_version) vt=$(LAYOUT_VT))

$(RESTART_BLOCK)/route.odb: $(RESTART_BLOCK)/route.sum
	@mkdir -p $(@D)/reports
	$(call run_layout,gibli_cpr,$(@D)/route.log,flow/restart/eco.tcl,$(RESTART_ENV) ECO_START=$(RESTART_START)/final.odb)

$(RESTART_BLOCK)/route.def: $(RESTART_BLOCK)/route.odb ;

$(RESTART_BLOCK)/final.sum: $(RESTART_BLOCK)/route.odb FORCE
	$(call inputs_sum,$< flow/gibli_cpr/final.tcl flow/gibli_cpr/settings.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
	  constraints/gibli_cpr_func.sdc $(RESTART_TILE_VIEWS)_SS.lib,$(laypnr_version) vt=$(LAYOUT_VT))

$(RESTART_BLOCK)/final.odb: $(RESTART_BLOCK)/final.sum
	$(call run_layout,gibli_cpr,$(@D)/final.log,flow/gibli_cpr/final.tcl,$(RESTART_ENV))

$(RESTART_BLOCK)/final.def $(RESTART_BLOCK)/final.v $(RESTART_BLOCK)/final.spef: $(RESTART_BLOCK)/final.odb ;

# views of the block, a session for each corner
$(RESTART_VIEWS).sum: $(RESTART_BLOCK)/final.odb FORCE
	$(call inputs_sum,$< constraints/gibli_cpr_func.sdc flow/common/views.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
	  $(RESTART_TILE_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(RESTART_TILE_VIEWS)_$(corner).lib),$(laypnr_version) vt=$(LAYOUT_VT))

$(RESTART_VIEWS)_SS.lib: $(RESTART_VIEWS).sum
	sed -e '/^set_driving_cell/d' constraints/gibli_cpr_func.sdc > $(@D)/views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call run_layout,gibli_cpr,$(@D)/views_$(corner).log,flow/common/views.tcl,\
	  $(RESTART_ENV) CORNER=$(corner) VIEW_STAGE=final VIEW_SDC=$(@D)/views.sdc);)

$(RESTART_VIEWS).lef $(RESTART_VIEWS).v $(RESTART_VIEWS).spef $(RESTART_VIEWS)_TT.lib $(RESTART_VIEWS)_FF.lib: $(RESTART_VIEWS)_SS.lib ;

# the routed netlist against the patched RTL, proved from the reset as the spare base is, with the
# hints of the synthesis that the routed netlist comes from
$(RESTART_BLOCK)/equivalence/pass: $(RESTART_BLOCK)/final.v $(RESTART_BLOCK)/synth.v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top gibli_cpr $(addprefix --lib ,$(slow_liberty)) --blackbox cpr_tile \
	  --remove-port scan_out --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RESTART_RTL) 2> $(@D)/ref.log || { cat $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $< $(@D)/in/synth.v gibli_cpr scan_out
	cp -r $(ECO_BLOCK)/stages $(@D)/in/stages
	sed -e 's/@TOP@/gibli_cpr/g' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(slow_liberty),'$(lib)'))|" tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	printf 'reset: {rst_n: 0}\nreset_cycles: $(ECO_RESET_CYCLES)\n' >> $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $(@D)/run.log
	touch $@
