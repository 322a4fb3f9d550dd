# the spare base's routed netlists against the RTL of their starts, with scan held off and its
# outputs left out, as the ECO'd block is proved; the spares' open outputs reach no compared point

SPARE_EQUIV_RESET_CYCLES := 4

# $(call spare_equivalence,LEVEL,RTL,BLACKBOX,START)
define spare_equivalence
$(BUILD)/$(1)/routed_equivalence/pass: $(BUILD)/$(1)/final.v tools/eqcheck/job.yaml.in tools/eqcheck/drop_outputs.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(slow_liberty)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --findings $$(@D)/in/ref.found -o $$(@D)/in/ref.v $(2) 2> $$(@D)/ref.log || { cat $$(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $$< $$(@D)/in/synth.v $(1) scan_out
	cp -r $(4)/stages $$(@D)/in/stages
	sed -e 's/@TOP@/$(1)/g' -e 's/@THREADS@/$$(EQUIV_THREADS)/' \
	  -e "s|@LIBERTY@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$$(slow_liberty),'$$(lib)'))|" tools/eqcheck/job.yaml.in > $$(@D)/job.yaml
	printf 'reset: {rst_n: 0}\nreset_cycles: $(SPARE_EQUIV_RESET_CYCLES)\n' >> $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep Verdict $$(@D)/run.log
	touch $$@
endef

$(eval $(call spare_equivalence,cpr_tile,$(cpr_tile_RTL),,$(SPARE_TILE_START)))
$(eval $(call spare_equivalence,gibli_cpr,$(gibli_cpr_RTL),cpr_tile,$(SPARE_BLOCK_START)))

.PHONY: spare-equivalence
spare-equivalence: $(BUILD)/cpr_tile/routed_equivalence/pass $(BUILD)/gibli_cpr/routed_equivalence/pass
