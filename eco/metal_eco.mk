# METAL-ONLY ECO ON SPARE CELLS
# The stage works on its own copy of a routed level, 6_0_start.odb and .sdc in the flow results of a build folder,
# and reads a list of edits that reconnect spare cells. No cell moves, so the patched layout keeps every base layer
# of the start and only the wires of the nets whose pins changed are new.

# $(call metal_eco_start,FROM_RESULTS,BUILD_DIR,DESIGN)
define metal_eco_start
rm -rf $(2)/orfs
mkdir -p $(call orfs_results,$(2),$(3))
cp $(1)/6_final.odb $(call orfs_results,$(2),$(3))/6_0_start.odb
cp $(1)/6_final.sdc $(call orfs_results,$(2),$(3))/6_0_start.sdc
endef

# $(call metal_eco,CONFIG,BUILD_DIR,EDITS,SPARES), with SPARES the pattern of the spare cells' names
define metal_eco
$(call orfs,$(1),$(2)) RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco \
  METAL_ECO_EDITS=$(abspath $(3)) METAL_ECO_SPARES='$(4)' run > $(2)/metal_eco.log 2>&1 || \
  { tail -30 $(2)/metal_eco.log; exit 1; }
grep -E "FLW-09(8|9)[0-9]" $(2)/metal_eco.log
endef

# $(call metal_eco_final,CONFIG,BUILD_DIR,DESIGN) writes the final database, netlist and DEF through the flow's
# final report, the hand-off DEF with its routing blockages, and the GDS merged from the final DEF as the flow does.
define metal_eco_final
cp $(call orfs_results,$(2),$(3))/6_1_fill.sdc $(call orfs_results,$(2),$(3))/6_final.sdc
$(call orfs,$(1),$(2)) do-6_report > $(2)/final.log 2>&1 || { tail -20 $(2)/final.log; exit 1; }
DATABASE=$(call orfs_results,$(2),$(3))/6_final.odb DEF=$(2)/$(3)_final.def \
  $(call pnr_script,flow/common/write_def.tcl,$(2)/write_final_def.log)
cp $(call orfs_results,$(2),$(3))/6_final.v $(2)/$(3)_final.v
$(call orfs,$(1),$(2)) do-gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
cp $(call orfs_results,$(2),$(3))/6_final.gds $(2)/$(3).gds
cp $(2)/orfs/reports/asap7/$(3)/base/6_0_metal_eco.txt $(2)/metal_eco.txt
endef

# $(call spare_trial_cells,CONFIG,BUILD_DIR,PREFIX) picks a buffer and an AND gate near one spare cluster and writes
# the edits that move them onto spare inverters and a spare NAND.
define spare_trial_cells
$(call orfs,$(1),$(2)) RUN_SCRIPT=$(abspath eco/spare_trial_cells.tcl) RUN_LOG_NAME_STEM=6_0_pick \
  TRIAL_SPARE_PREFIX=$(3) TRIAL_SETUP_MARGIN=$(TRIAL_SETUP_MARGIN) TRIAL_HOLD_MARGIN=$(TRIAL_HOLD_MARGIN) \
  TRIAL_RADIUS_UM=$(TRIAL_RADIUS_UM) TRIAL_EDITS=$(abspath $(2))/edits.txt TRIAL_PICKS=$(abspath $(2))/picks.txt \
  run > $(2)/pick.log 2>&1 || { tail -20 $(2)/pick.log; exit 1; }
cat $(2)/picks.txt
endef

# TRIALS
# One change a level that keeps the function: a buffer becomes two spare inverters in series, and an AND gate a
# spare NAND and a spare inverter. The replaced cells stay in place with their inputs on the cluster's tie net.
# The margins are in the constraints' unit (ps), and the radius in um.
TRIAL_SETUP_MARGIN ?= 150
TRIAL_HOLD_MARGIN  ?= 40
TRIAL_RADIUS_UM    ?= 10

TILE_SPARE_TRIAL         := $(BUILD)/vxu_tile_spare_trial
TILE_SPARE_TRIAL_RESULTS := $(call orfs_results,$(TILE_SPARE_TRIAL),vxu_tile)
TOP_SPARE_TRIAL          := $(BUILD)/vxu_top_spare_trial
TOP_SPARE_TRIAL_RESULTS  := $(call orfs_results,$(TOP_SPARE_TRIAL),vxu_top)

.PHONY: tile-spare-trial top-spare-trial tile-spare-trial-signoff top-spare-trial-signoff trial-moved-probe

tile-spare-trial: $(TILE_SPARE_TRIAL)/vxu_tile_final.def
top-spare-trial: $(TOP_SPARE_TRIAL)/vxu_top_final.def

# Tile
TILE_SPARE_TRIAL_INPUTS = $(TILE_SPARE_RESULTS)/6_final.odb eco/spare_trial_cells.tcl eco/metal_eco.tcl \
	$(TILE_SPARE_BACKEND)

$(TILE_SPARE_TRIAL)/stamps/trial: $(TILE_SPARE_TRIAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_TRIAL_INPUTS),$(TRIAL_SETUP_MARGIN) $(TRIAL_HOLD_MARGIN) $(TRIAL_RADIUS_UM))

$(TILE_SPARE_TRIAL)/vxu_tile_final.def: $(TILE_SPARE_TRIAL)/stamps/trial
	$(call metal_eco_start,$(TILE_SPARE_RESULTS),$(TILE_SPARE_TRIAL),vxu_tile)
	$(call spare_trial_cells,$(TILE_SPARE_BACKEND),$(TILE_SPARE_TRIAL),spare_tile)
	$(call metal_eco,$(TILE_SPARE_BACKEND),$(TILE_SPARE_TRIAL),$(TILE_SPARE_TRIAL)/edits.txt,spare_tile_*)
	$(call metal_eco_final,$(TILE_SPARE_BACKEND),$(TILE_SPARE_TRIAL),vxu_tile)

$(TILE_SPARE_TRIAL)/vxu_tile.gds: $(TILE_SPARE_TRIAL)/vxu_tile_final.def ;

# Top, whose GDS takes the spare tile's
TOP_SPARE_TRIAL_INPUTS = $(TOP_SPARE_RESULTS)/6_final.odb $(TILE_SPARE_GDS) eco/spare_trial_cells.tcl \
	eco/metal_eco.tcl $(TOP_SPARE_CONFIG)

$(TOP_SPARE_TRIAL)/stamps/trial: $(TOP_SPARE_TRIAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_TRIAL_INPUTS),$(TRIAL_SETUP_MARGIN) $(TRIAL_HOLD_MARGIN) $(TRIAL_RADIUS_UM))

$(TOP_SPARE_TRIAL)/vxu_top_final.def: $(TOP_SPARE_TRIAL)/stamps/trial
	$(call metal_eco_start,$(TOP_SPARE_RESULTS),$(TOP_SPARE_TRIAL),vxu_top)
	$(call spare_trial_cells,$(TOP_SPARE_CONFIG),$(TOP_SPARE_TRIAL),spare_top)
	$(call metal_eco,$(TOP_SPARE_CONFIG),$(TOP_SPARE_TRIAL),$(TOP_SPARE_TRIAL)/edits.txt,spare_top_*)
	$(call metal_eco_final,$(TOP_SPARE_CONFIG),$(TOP_SPARE_TRIAL),vxu_top)

$(TOP_SPARE_TRIAL)/vxu_top.gds: $(TOP_SPARE_TRIAL)/vxu_top_final.def ;

# SIGN-OFF OF THE TRIALS
# Only the checks that a metal-only change answers to: the frozen base layers, routing and equivalence.
TRIAL_CHECKS := frozen,routing,equiv

tile-spare-trial-signoff: $(TILE_SPARE_TRIAL)/vxu_tile_final.def $(TILE_SPARE_TRIAL)/vxu_tile.gds \
	$(TILE_SPARE)/vxu_tile_final.def
	nice signoff run signoff/vxu_tile_spare_trial.toml --only $(TRIAL_CHECKS) --out $(BUILD)/signoff/vxu_tile_spare_trial

top-spare-trial-signoff: $(TOP_SPARE_TRIAL)/vxu_top_final.def $(TOP_SPARE_TRIAL)/vxu_top.gds \
	$(TOP_SPARE)/vxu_top_final.def
	nice signoff run signoff/vxu_top_spare_trial.toml --only $(TRIAL_CHECKS) --out $(BUILD)/signoff/vxu_top_spare_trial

# MOVED-CELL PROBE
# A copy of the tile trial's DEF with one spare shifted by three sites must fail the frozen check. The target fails
# when it passes, or when the run ends without a verdict on it.
TILE_SPARE_MOVED  := $(BUILD)/vxu_tile_spare_moved
MOVED_PROBE_CELL  ?= spare_tile_c00_xor2_0
MOVED_PROBE_SITES ?= 3

trial-moved-probe: $(TILE_SPARE_TRIAL)/vxu_tile_final.def $(TILE_SPARE_TRIAL)/vxu_tile.gds \
	$(TILE_SPARE)/vxu_tile_final.def
	rm -rf $(TILE_SPARE_MOVED) $(BUILD)/signoff/vxu_tile_spare_moved
	mkdir -p $(TILE_SPARE_MOVED)
	awk -v cell=$(MOVED_PROBE_CELL) -v sites=$(MOVED_PROBE_SITES) \
	  '$$1 == "ROW" && !step { step = $$(NF - 2) } \
	   $$1 == "-" && $$2 == cell { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += sites * step; moved = 1; \
	     break } } \
	   { print } END { exit !moved }' $< > $(TILE_SPARE_MOVED)/vxu_tile_final.def
	{ diff $< $(TILE_SPARE_MOVED)/vxu_tile_final.def || true; } | grep '^[<>]'
	nice signoff run signoff/vxu_tile_spare_trial.toml -D trial=$(TILE_SPARE_MOVED) --only $(TRIAL_CHECKS) \
	  --out $(BUILD)/signoff/vxu_tile_spare_moved > $(TILE_SPARE_MOVED)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|SIGNOFF)' $(TILE_SPARE_MOVED)/signoff.log
	python3 -c 'import json, sys; frozen = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
	  texts = [item["name"] + " " + item["status"] + ": " + item.get("text", "") for item in frozen["items"]]; \
	  print("\n".join(texts)); \
	  sys.exit(not (frozen["status"] == "fail" and any(sys.argv[2] in text for text in texts)))' \
	  $(BUILD)/signoff/vxu_tile_spare_moved/report.json $(MOVED_PROBE_CELL)
