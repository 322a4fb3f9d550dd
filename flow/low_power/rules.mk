# power-recovered base: layouts, checks and hand-off

# the new layouts, made by the base's layout part, the block's against the new tile's views
LOW_POWER_LAYOUT_MAKE := $(MAKE) BASE=low_power BASE_PART=layout

.PHONY: low-power-layouts low-power-early-starts
low-power-layouts:
	$(LOW_POWER_LAYOUT_MAKE) cpr_tile-final cpr_tile-views
	$(LOW_POWER_LAYOUT_MAKE) gibli_cpr-final

low-power-early-starts:
	$(LOW_POWER_LAYOUT_MAKE) $(LOW_POWER_LAYOUT)/cpr_tile/place.def $(LOW_POWER_LAYOUT)/gibli_cpr/synth.v

ifneq ($(BASE_PART),layout)
include flow/spare/rules.mk

# The project's checks of the routed levels with their spares, and of the RTL: the model's tests,
# the currency of the cases and of the stack cases, the stack testbench and the control assertions.
.PHONY: low-power-rtl-checks low-power-checks
low-power-rtl-checks:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 tests/gen_cases.py --check
	python3 tests/stack/gen_stack_cases.py --check
	$(MAKE) -k GRADE= BASE= CHECKS=$(CURDIR)/$(CHECKS) stack-check control-checks $(CURDIR)/$(CHECKS)/xprop_rtl.log

low-power-checks: low-power-rtl-checks
	$(MAKE) -k -o $(CHECKS)/xprop_rtl.log LAYOUT_STAGE=final own-checks liberty-check flat-check floorplan-check \
	  handoff-check spare-check spare-equivalence
endif

# the routed levels at the size of the documents' pictures
.PHONY: low-power-pictures
low-power-pictures: $(BUILD)/cpr_tile/final_small.png $(BUILD)/gibli_cpr/final_small.png

$(BUILD)/cpr_tile/final_small.png: $(BUILD)/cpr_tile/final.png
	convert $< -resize 800x $@

$(BUILD)/gibli_cpr/final_small.png: $(BUILD)/gibli_cpr/final.png
	convert $< -resize 300x $@
