# power-recovered base: starts, checks and sign-off

# the layouts, made by the base's layout part
LOW_POWER_LAYOUT_MAKE := $(MAKE) BASE=low_power BASE_PART=layout

.PHONY: low-power-layouts low-power-early-starts
low-power-layouts:
	$(LOW_POWER_LAYOUT_MAKE) cpr_tile-gds cpr_tile-views
	$(LOW_POWER_LAYOUT_MAKE) gibli_cpr-final

low-power-early-starts:
	$(LOW_POWER_LAYOUT_MAKE) $(BUILD)/layout/cpr_tile/final.odb $(BUILD)/layout/cpr_tile/final.def $(BUILD)/layout/gibli_cpr/synth.v

ifneq ($(BASE_PART),layout)
include flow/spare/rules.mk
endif
