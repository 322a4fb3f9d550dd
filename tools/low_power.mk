# power-recovered base: the power tests and, in the base itself, the spare base's rules

# The tests are RTL runs on the two workloads of sign-off; the simulator's dump carries no date, so a
# copy is replaced only when its content changes.
LOW_POWER_TILE_BENCH := $(cpr_tile_RTL) tb/cpr_bench_pkg.sv tb/cpr_tile_tb.sv
LOW_POWER_BLOCK_BENCH := $(gibli_cpr_RTL) tb/cpr_bench_pkg.sv tb/gibli_cpr_tb.sv

$(LOW_POWER_TESTS)/tile_random.vcd: $(LOW_POWER_TILE_BENCH) tests/cases/tile_random.stim tests/cases/tile_random.exp
	@mkdir -p $(@D)
	$(simulate) $(LOW_POWER_TILE_BENCH) --top cpr_tile_tb +case=tile_random \
	  -vcd $@.next > $(@D)/tile_random.log 2>&1 || { tail -20 $(@D)/tile_random.log; exit 1; }
	tail -1 $(@D)/tile_random.log | grep -qx 'BENCH PASS'
	if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(LOW_POWER_TESTS)/workload.vcd: $(LOW_POWER_BLOCK_BENCH) tests/cases/workload.stim tests/cases/workload.exp
	@mkdir -p $(@D)
	$(simulate) $(LOW_POWER_BLOCK_BENCH) --top gibli_cpr_tb +case=workload \
	  -vcd $@.next > $(@D)/workload.log 2>&1 || { tail -20 $(@D)/workload.log; exit 1; }
	tail -1 $(@D)/workload.log | grep -qx 'BENCH PASS'
	if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

.PHONY: power-tests
power-tests: $(cpr_tile_POWER_TEST) $(gibli_cpr_POWER_TEST)

ifneq ($(BASE_PART),layout)
include tools/spare.mk
endif

# A stage's power at the activity of a test run, for judging a setting before routing: the level's
# own test, or with ESTIMATE_TEST=workload a tile at the block's workload.
ESTIMATE_STAGE ?= grt
ESTIMATE_TEST ?=
estimate_vcd = $(if $(ESTIMATE_TEST),$(LOW_POWER_TESTS)/$(ESTIMATE_TEST).vcd,$($(1)_POWER_TEST))
estimate_scope = $(if $(and $(ESTIMATE_TEST),$(filter cpr_tile,$(1))),gibli_cpr_tb/dut/u_tile[0],$($(1)_POWER_SCOPE))

.PHONY: cpr_tile-power-estimate gibli_cpr-power-estimate
cpr_tile-power-estimate gibli_cpr-power-estimate: %-power-estimate: $(BUILD)/%/$(ESTIMATE_STAGE).odb
	$(call run_layout,$*,$(BUILD)/$*/power_$(ESTIMATE_STAGE)$(if $(ESTIMATE_TEST),_$(ESTIMATE_TEST)).log,tools/power_estimate.tcl,\
	  ESTIMATE_DB=$< ESTIMATE_VCD=$(call estimate_vcd,$*) ESTIMATE_SCOPE='$(call estimate_scope,$*)' ESTIMATE_PORTS=)
	grep -A 9 '^Group' $(BUILD)/$*/power_$(ESTIMATE_STAGE)$(if $(ESTIMATE_TEST),_$(ESTIMATE_TEST)).log
