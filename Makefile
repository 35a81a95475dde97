SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk

BUILD := build

.PHONY: all ci FORCE
all: tile-place
FORCE:

# TILE
TILE          := $(BUILD)/vxu_tile
TILE_CONFIG   := flow/vxu_tile/config.mk
TILE_DESIGN   ?= designs/vxu_tile.json
TILE_SIGNOFF  ?= signoff/vxu_tile.toml
TILE_RESULTS  := $(call orfs_results,$(TILE),vxu_tile)
TILE_RTL       = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN) 2>/dev/null)
TILE_KEEP     := vxu_tile_control vxu_tile_inject vxu_adder vxu_multiplier vxu_sum_across vxu_tile_result vxu_residue_check
TILE_EFFORT   := high

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-check tile-early tile-ci

tile-synth: $(TILE)/synth/vxu_tile.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE)/vxu_tile_placed.def
tile-views: $(TILE)/views/vxu_tile.lef

# Synthesis
TILE_SYNTH_INPUTS = $(TILE_DESIGN) $(TILE_RTL) tools/synth.tcl constraints/vxu_tile_flow.sdc $(TILE_CONFIG)

$(TILE)/stamps/synth: $(TILE_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SYNTH_INPUTS),$(TILE_KEEP) $(TILE_EFFORT))

$(TILE)/synth/vxu_tile.v: $(TILE)/stamps/synth
	$(call synthesize,$(TILE_CONFIG),$(TILE),vxu_tile,$(TILE_RTL),constraints/vxu_tile_flow.sdc,$(TILE_KEEP),$(TILE_EFFORT))

# Floorplan, pins, keep-out, scan flops and power grid
TILE_FLOORPLAN_INPUTS = $(TILE)/synth/vxu_tile.v constraints/vxu_tile_flow.sdc $(TILE_CONFIG) \
	flow/common/dont_use.tcl flow/vxu_tile/pins.tcl flow/vxu_tile/floorplan.tcl flow/vxu_tile/pdn.tcl flow/common/scan_swap.tcl

$(TILE)/stamps/floorplan: $(TILE_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_FLOORPLAN_INPUTS))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE)/stamps/floorplan
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/vxu_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp constraints/vxu_tile_flow.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TILE_CONFIG),$(TILE)) do-1_synth do-floorplan

# Placement and scan stitching
TILE_PLACE_INPUTS = $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) flow/vxu_tile/place.tcl flow/vxu_tile/repair.tcl \
	flow/common/scan_stitch.tcl

$(TILE)/stamps/place: $(TILE_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_PLACE_INPUTS))

$(TILE_RESULTS)/3_place.odb: $(TILE)/stamps/place
	$(call orfs,$(TILE_CONFIG),$(TILE)) do-place

$(TILE)/vxu_tile_placed.def: $(TILE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE)/write_def.log)

# Views for the top, one corner a session, from constraints without the driving cells
TILE_VIEW_INPUTS = $(TILE_RESULTS)/3_place.odb constraints/vxu_tile_flow.sdc flow/common/write_views.tcl

$(TILE)/stamps/views: $(TILE_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_VIEW_INPUTS))

$(TILE)/views/vxu_tile.lef: $(TILE)/stamps/views
	mkdir -p $(TILE)/views
	sed '/^set_driving_cell/d' constraints/vxu_tile_flow.sdc > $(TILE)/views/vxu_tile_views.sdc
	for corner in SS:WC FF:BC TT:TC; do \
	  name=$${corner%%:*}; \
	  libs="$$($(call orfs_value,$(TILE_CONFIG),$(TILE),LIB_FILES,CORNER=$${corner##*:}))"; \
	  DATABASE=$(TILE_RESULTS)/3_place.odb SDC=$(TILE)/views/vxu_tile_views.sdc LIBS="$$libs" \
	  LIBERTY=$(TILE)/views/vxu_tile_$$name.lib LIBRARY=vxu_tile_$$name RC_SETTINGS=$(ASAP7_DIR)/setRC.tcl \
	  $(call pnr_script,flow/common/write_views.tcl,$(TILE)/views/$$name.log); \
	done
	DATABASE=$(TILE_RESULTS)/3_place.odb LEF=$@ $(call pnr_script,flow/common/write_views.tcl,$(TILE)/views/lef.log)

# Checks on the placed tile
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

tile-check: $(TILE)/vxu_tile_placed.def
	LEFS="$(ASAP7_LEFS)" DEF=$< CONFIG=$(TILE_CONFIG) openroad -exit -no_splash -no_init -threads 1 scripts/check_tile_floorplan.tcl
	LEFS="$(ASAP7_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

tile-early: $(TILE)/vxu_tile_placed.def
	signoff run $(TILE_SIGNOFF) --early $< --out $(TILE)/early

tile-ci: tile-check tile-early

# TOP
-include flow/vxu_top/rules.mk

# CI
CI_TARGETS += tile-ci
ci: $(CI_TARGETS)
