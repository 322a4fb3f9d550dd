BUILD := build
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

TILE_VIEW_STAGE := place
TILE_VIEWS := $(BUILD)/cpr_tile/views/cpr_tile

gibli_cpr_RTL := $(call design_files,gibli_cpr)
gibli_cpr_BLACKBOX := cpr_tile
gibli_cpr_MACROS := $(TILE_VIEWS)

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# $(call inputs_sum,FILES,WORDS) renews $@ only when the files' content or the words change,
# so that a stage redoes on new inputs and not on new timestamps
define inputs_sum
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$@: inputs changed"; fi
endef

.PHONY: all synth place cts eco views pictures early ci-flow ci-eqcheck FORCE \
  cpr_tile-synth cpr_tile-floorplan cpr_tile-pdn cpr_tile-place cpr_tile-cts cpr_tile-eco \
  gibli_cpr-synth gibli_cpr-floorplan gibli_cpr-place

all: place

include tools/flow.mk

cpr_tile-synth gibli_cpr-synth: %-synth: $(BUILD)/%/synth.v
cpr_tile-floorplan: $(BUILD)/cpr_tile/floorplan.def
cpr_tile-pdn: $(BUILD)/cpr_tile/pdn.def
cpr_tile-place: $(BUILD)/cpr_tile/place.def $(BUILD)/cpr_tile/place.png
cpr_tile-cts: $(BUILD)/cpr_tile/cts.def
cpr_tile-eco: $(BUILD)/cpr_tile/eco.def
gibli_cpr-floorplan: $(BUILD)/gibli_cpr/pdn.def
gibli_cpr-place: $(BUILD)/gibli_cpr/place.def $(BUILD)/gibli_cpr/place.png

synth: cpr_tile-synth gibli_cpr-synth
place: cpr_tile-place gibli_cpr-place
cts: cpr_tile-cts
eco: cpr_tile-eco
views: $(TILE_VIEWS)_SS.lib
pictures: $(BUILD)/cpr_tile/place.png $(BUILD)/gibli_cpr/place.png

# pictures of a layout, drawn from its DEF
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT=$(KIT) LAYOUT_VT="$(LAYOUT_VT)" MACRO_LEFS="$(addsuffix .lef,$($*_MACROS))" \
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=2400 openroad -exit -no_splash flow/common/picture.tcl > $(@D)/picture.log 2>&1

# constraints and taps of each level before routing
early: $(BUILD)/cpr_tile/place.def $(BUILD)/gibli_cpr/synth.v
	signoff run -j $(PLACE_THREADS) signoff/cpr_tile.toml --early $(BUILD)/cpr_tile/place.def --out $(BUILD)/signoff/cpr_tile.early
	signoff run -j $(PLACE_THREADS) signoff/gibli_cpr.toml --early $(BUILD)/gibli_cpr/synth.v --out $(BUILD)/signoff/gibli_cpr.early

ci-flow: $(BUILD)/gibli_cpr/synth.v $(BUILD)/cpr_tile/checks.ok

ci-eqcheck: $(BUILD)/cpr_tile/eqcheck/pass $(BUILD)/gibli_cpr/eqcheck/pass

FORCE:

.SECONDARY:
