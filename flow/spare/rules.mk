# spare base: checks, hand-off list and sign-off

SPARE_LEFS := $(foreach vt,$(LAYOUT_VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_modules = $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["anchors"]))' $(BUILD)/$(1)/spare_grid.json)

.PHONY: spare-plan spare-check spare-list spare-signoff spare-checks

# the reach of each level's logic and the grid against it, for the plan
spare-plan: $(BUILD)/cpr_tile/spare_grid.tcl $(BUILD)/gibli_cpr/spare_grid.tcl
	cat $(BUILD)/cpr_tile/spare_reach.log $(BUILD)/gibli_cpr/spare_reach.log
	python3 -c 'import json, sys; [print(path, len(json.load(open(path))["anchors"]), "anchors,", json.load(open(path))["grid_anchors"], "on the grid") for path in sys.argv[1:]]' \
	  $(BUILD)/cpr_tile/spare_grid.json $(BUILD)/gibli_cpr/spare_grid.json

# count, reach, ties and open outputs on each routed level
spare-check: $(BUILD)/cpr_tile/final.def $(BUILD)/gibli_cpr/final.def $(BUILD)/cpr_tile/spare_reach.json \
  $(BUILD)/gibli_cpr/spare_reach.json
	python3 scripts/spare_check.py --def $(BUILD)/cpr_tile/final.def --lef $(SPARE_LEFS) --level cpr_tile \
	  --reach $(BUILD)/cpr_tile/spare_reach.json --modules $(call spare_modules,cpr_tile) --mix $(cpr_tile_SPARE_MIX)
	python3 scripts/spare_check.py --def $(BUILD)/gibli_cpr/final.def --lef $(SPARE_LEFS) --level gibli_cpr \
	  --reach $(BUILD)/gibli_cpr/spare_reach.json --modules $(call spare_modules,gibli_cpr) --mix $(gibli_cpr_SPARE_MIX)

# the list that a later ECO reads, in the hand-off
spare-list: $(HANDOFF)/spares.csv

$(HANDOFF)/spares.csv: $(BUILD)/cpr_tile/final.def $(BUILD)/gibli_cpr/final.def scripts/spare_list.py scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py --level cpr_tile $(BUILD)/cpr_tile/final.def --level gibli_cpr $(BUILD)/gibli_cpr/final.def --out $@

# sign-off of both levels, the tile's first since the block reads its report
spare-signoff: cpr_tile-gds gibli_cpr-gds handoff-views spare-starts
	$(call signoff_run,cpr_tile$(CONFIG_SUFFIX),$(BUILD)/signoff/cpr_tile)
	$(call signoff_run,gibli_cpr$(CONFIG_SUFFIX),$(BUILD)/signoff/gibli_cpr)
	$(MAKE) spare-checks

# the project's checks on the routed base; the RTL checks are those of the Release 1.1 sources
spare-checks: eco-rtl-checks
	$(MAKE) -k LAYOUT_STAGE=final own-checks liberty-check flat-check floorplan-check handoff-check spare-check \
	  spare-equivalence

# the spares and their ties, red over the placement of each level
.PHONY: spare-pictures
spare-pictures: $(BUILD)/cpr_tile/spare_cells.png $(BUILD)/gibli_cpr/spare_cells.png

# the top's picture shows the control band with its channels, where most of its modules stand
$(BUILD)/%/spare_cells.txt: $(BUILD)/%/final.def
	awk -v low=$(if $(filter gibli_cpr,$*),190000,0) -v high=$(if $(filter gibli_cpr,$*),220100,1000000000) \
	  '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^spare_/ { for (i = 4; i < NF; i++) if ($$i == "(") y = $$(i + 2); \
	  if (y >= low && y <= high) print "added cell", $$2, $$3 }' $< > $@
	test -s $@

$(BUILD)/%/spare_cells.png: $(BUILD)/%/final.def $(BUILD)/%/spare_cells.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(SPARE_LEFS) $(if $(filter gibli_cpr,$*),$(TILE_VIEWS).lef) \
	  --record $(@D)/spare_cells.txt --scale 8 --margin $(if $(filter gibli_cpr,$*),1,7) --out $@
