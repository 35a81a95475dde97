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
.PHONY: tile-cts tile-grt tile-route tile-final tile-gds tile-image tile-eco tile-signoff

tile-synth: $(TILE)/synth/vxu_tile.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE)/vxu_tile_placed.def
tile-views: $(TILE)/views/vxu_tile.lef
tile-cts: $(TILE)/vxu_tile_cts.def
tile-grt: $(TILE)/vxu_tile_grt.def
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE)/vxu_tile_final.def
tile-gds: $(TILE)/vxu_tile.gds
tile-image: $(TILE)/vxu_tile_clock.png

# Synthesis
TILE_SYNTH_INPUTS = $(TILE_DESIGN) $(TILE_RTL) tools/synth.tcl constraints/vxu_tile_flow.sdc $(TILE_CONFIG)

$(TILE)/stamps/synth: $(TILE_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SYNTH_INPUTS),$(TILE_KEEP) $(TILE_EFFORT))

$(TILE)/synth/vxu_tile.v: $(TILE)/stamps/synth
	$(call synthesize,$(TILE_CONFIG),$(TILE),vxu_tile,$(TILE_RTL),constraints/vxu_tile_flow.sdc,$(TILE_KEEP),$(TILE_EFFORT))

# Floorplan, pins, keep-out, scan flops and power grid
TILE_FLOORPLAN_INPUTS = $(TILE)/synth/vxu_tile.v constraints/vxu_tile_flow.sdc $(TILE_CONFIG) \
	flow/common/dont_use.tcl flow/vxu_tile/pins.tcl flow/vxu_tile/floorplan.tcl flow/vxu_tile/pdn.tcl \
	flow/vxu_tile/pdn_finish.tcl flow/common/scan_swap.tcl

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

# Clock tree, then timing repair at both corners against port budgets that follow the tree
TILE_BACKEND := flow/vxu_tile/backend.mk
TILE_CTS_INPUTS = $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_BACKEND) flow/vxu_tile/cts.tcl \
	flow/vxu_tile/pdn.tcl flow/vxu_tile/pdn_finish.tcl scripts/power_density.tcl constraints/vxu_tile_flow.sdc

$(TILE)/stamps/cts: $(TILE_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_CTS_INPUTS))

$(TILE_RESULTS)/4_cts.odb: $(TILE)/stamps/cts
	$(call orfs,$(TILE_BACKEND),$(TILE)) do-cts

$(TILE)/vxu_tile_cts.def: $(TILE_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE)/write_cts_def.log)

# Global route and repair on its parasitics
TILE_GRT_INPUTS = $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG) $(TILE_BACKEND) flow/vxu_tile/grt.tcl

$(TILE)/stamps/grt: $(TILE_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_GRT_INPUTS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE)/stamps/grt
	$(call orfs,$(TILE_BACKEND),$(TILE)) do-grt

$(TILE)/vxu_tile_grt.def: $(TILE_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE)/write_grt_def.log)

# Detailed route, antennas and filler cells
TILE_ROUTE_INPUTS = $(TILE_RESULTS)/5_1_grt.odb $(TILE_CONFIG) $(TILE_BACKEND)

$(TILE)/stamps/route: $(TILE_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_ROUTE_INPUTS))

$(TILE_RESULTS)/5_route.odb: $(TILE)/stamps/route
	$(call orfs,$(TILE_BACKEND),$(TILE)) do-route

# Final database, netlist, DEF and parasitics
$(TILE_RESULTS)/6_final.def: $(TILE_RESULTS)/5_route.odb
	$(call orfs,$(TILE_BACKEND),$(TILE)) do-finish

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v: $(TILE_RESULTS)/6_final.def ;

# The flow's own final DEF leaves out routing blockages, the keep-out's too, so the hand-off DEF is written again.
$(TILE)/vxu_tile_final.def: $(TILE_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE)/write_final_def.log)
	cp $(TILE_RESULTS)/6_final.v $(TILE)/vxu_tile_final.v

# GDS, merged with the cell layouts by KLayout from the final DEF
$(TILE)/vxu_tile.gds: $(TILE_RESULTS)/6_final.def
	$(call orfs,$(TILE_BACKEND),$(TILE)) do-gds
	cp $(TILE_RESULTS)/6_final.gds $@

# ECO round on the routed tile, as the flow's variant eco, from the patch script named in TILE_ECO_EDITS.
# TILE_ECO_SPEF may name the parasitics folder of a whole sign-off run, but only of one made on this database.
TILE_ECO_EDITS ?=
TILE_ECO_SPEF  ?=

tile-eco: $(TILE_RESULTS)/6_final.odb
	$(call orfs,$(TILE_BACKEND),$(TILE)) FLOW_VARIANT=eco RUN_SCRIPT=eco/vxu_tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_FROM=$(abspath $(TILE_RESULTS)) ECO_EDITS=$(TILE_ECO_EDITS) ECO_SPEF_DIR=$(TILE_ECO_SPEF) run
	$(call orfs,$(TILE_BACKEND),$(TILE)) FLOW_VARIANT=eco do-6_report do-gds

# Picture of the routed tile's clock tree, with OpenROAD, cut to 64 colours
$(TILE)/vxu_tile_clock.png: $(TILE)/vxu_tile_final.def flow/common/layout_image.tcl
	LEFS="$(ASAP7_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/common/layout_image.tcl > $(TILE)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# Whole sign-off run, one at a time on this machine
tile-signoff: $(TILE)/vxu_tile_final.def $(TILE)/vxu_tile.gds
	nice signoff run $(TILE_SIGNOFF) --out $(BUILD)/signoff/vxu_tile

# Views for the top from the routed tile, one corner a session, from constraints without the driving cells
TILE_VIEW_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef constraints/vxu_tile_flow.sdc \
	flow/common/write_views.tcl

$(TILE)/stamps/views: $(TILE_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_VIEW_INPUTS))

$(TILE)/views/vxu_tile.lef: $(TILE)/stamps/views
	mkdir -p $(TILE)/views
	sed '/^set_driving_cell/d' constraints/vxu_tile_flow.sdc > $(TILE)/views/vxu_tile_views.sdc
	for corner in SS:WC FF:BC TT:TC; do \
	  name=$${corner%%:*}; \
	  libs="$$($(call orfs_value,$(TILE_CONFIG),$(TILE),LIB_FILES,CORNER=$${corner##*:}))"; \
	  DATABASE=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(TILE)/views/vxu_tile_views.sdc \
	  LIBS="$$libs" LIBERTY=$(TILE)/views/vxu_tile_$$name.lib LIBRARY=vxu_tile_$$name LATENCY=$(TILE)/views/vxu_tile_$$name.latency \
	  $(call pnr_script,flow/common/write_views.tcl,$(TILE)/views/$$name.log); \
	done
	DATABASE=$(TILE_RESULTS)/6_final.odb LEF=$@ $(call pnr_script,flow/common/write_views.tcl,$(TILE)/views/lef.log)

# Checks on the placed tile
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

tile-check: $(TILE)/vxu_tile_placed.def
	LEFS="$(ASAP7_LEFS)" DEF=$< CONFIG=$(TILE_CONFIG) openroad -exit -no_splash -no_init -threads 1 scripts/check_tile_floorplan.tcl
	LEFS="$(ASAP7_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

tile-early: $(TILE)/vxu_tile_placed.def
	signoff run $(TILE_SIGNOFF) --early $< --out $(TILE)/early

tile-ci: tile-check tile-early tile-final

# TOP
-include flow/vxu_top/rules.mk
-include flow/vxu_top/eco.mk
-include flow/vxu_top_respin/rules.mk
-include flow/vxu_top4/rules.mk
-include flow/handoff.mk
-include flow/vxu_tile_spare/rules.mk
-include flow/vxu_top_spare/rules.mk
-include flow/vxu_top4_spare/rules.mk
-include flow/spare_check.mk
-include flow/handoff_spare.mk
-include eco/metal_eco.mk
-include flow/vxu_top_port/rules.mk
-include flow/vxu_top4_port/rules.mk
-include flow/handoff_port.mk

# CHECKS
include tools/flow_checks.mk
include tools/equiv.mk

.PHONY: equiv
equiv: tile-equiv top-equiv

# Flat timing of the whole block, from both levels' sign-off runs, in both modes at the slow and fast corners
.PHONY: flat-timing
FLAT_THREADS ?= 3

flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	TOP_RUN=$(BUILD)/signoff/vxu_top TILE_RUN=$(BUILD)/signoff/vxu_tile OUT=$(BUILD)/flat/signoff \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

# Scan shift through every chain, sampled stuck-at faults against the checkers, and IR maps of the virus
.PHONY: tile-scan top-scan tile-faults tile-ir top-ir
FAULT_THREADS ?= 4

tile-scan: $(TILE)/vxu_tile_final.def
	tools/sim/scan_shift.sh vxu_tile

top-scan:
	tools/sim/scan_shift.sh vxu_top

tile-faults: $(TILE)/vxu_tile_final.def
	python3 scripts/fault_sample.py --netlist $(TILE)/vxu_tile_final.v --out $(BUILD)/fault_sample/vxu_tile \
	  --threads $(FAULT_THREADS) --liberty $$($(call orfs_value,$(TILE_CONFIG),$(TILE),LIB_FILES))

tile-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_tile --limits signoff/vxu_tile.limits.toml \
	  --name vxu_tile --images $(BUILD)/ir

top-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top --tile-run $(BUILD)/signoff/vxu_tile \
	  --limits signoff/vxu_top.limits.toml --name vxu_top --images $(BUILD)/ir

# CI
# Each landing check runs as its own step with its own log, so that one failure stops none of the others.
ci:
	scripts/ci.sh

# SIGN-OFF
# The earlier levels' final DEFs are rebuilt and compared byte for byte with their release runs' (released-defs).
# Then the three levels of release 1.7 go from their sources to GDS, with the sign-off command on each, the tile
# first, and the project's own checks run on the spare tile and both tops, with the bad copies of the spare-cell check
# and the GDS tile comparison, the register port's tests on the released RTL, and the metal-only ECO trial on the
# tile. The project's own checks all run, whichever
# fails, and the target fails if one did.
.PHONY: signoff released-signoff released-defs released-record timing-excerpts
signoff:
	$(MAKE) released-defs
	$(MAKE) tile-spare-signoff
	$(MAKE) top-port-signoff
	$(MAKE) top4-port-signoff
	$(MAKE) -k tile-spare-checks top-port-checks top4-port-checks spare-cells-probe tied-clock-probe gds-tile-probe \
	  port-tests-probe tile-spare-trial-signoff trial-moved-probe

# The sign-off of releases 1.0 to 1.5 as their release runs made it: the tile and the top to GDS, the ECO of the
# top, the respin and the derivative, the sign-off command on each, and the project's checks on the four tops.
# Release 1.6's sign-off is that of make signoff at its release, on the spare levels (release-1.6-signoff).
released-signoff:
	$(MAKE) tile-signoff
	$(MAKE) top-signoff
	$(MAKE) top-eco-signoff
	$(MAKE) respin-signoff
	$(MAKE) top4-signoff
	$(MAKE) -k flat-timing slvt-share four-state two-pass top4-two-pass tile-scan top-scan tile-faults tile-ir \
	  top-ir handoff timing-excerpts top-eco-checks top-eco-image respin-checks top4-checks

.PHONY: release-1.6-signoff
release-1.6-signoff:
	$(MAKE) tile-spare-signoff
	$(MAKE) top-spare-signoff
	$(MAKE) top4-spare-signoff
	$(MAKE) -k tile-spare-checks top-spare-checks top4-spare-checks spare-cells-probe tied-clock-probe gds-tile-probe \
	  tile-spare-trial-signoff top-spare-trial-signoff trial-moved-probe

# Final DEFs of the released levels, against the record written from release 1.7's release run (released-record)
RELEASED_DEFS = $(TILE)/vxu_tile_final.def $(TOP)/vxu_top_final.def $(TOP_ECO)/vxu_top_final.def \
	$(RESPIN)/vxu_top_final.def $(TOP4)/vxu_top4_final.def $(TILE_SPARE)/vxu_tile_final.def \
	$(TOP_SPARE)/vxu_top_final.def $(TOP4_SPARE)/vxu_top4_final.def

released-defs: $(RELEASED_DEFS)
	sha256sum --check --strict runs/released_defs.sha256

released-record: $(RELEASED_DEFS)
	sha256sum $(RELEASED_DEFS) > runs/released_defs.sha256

# Four-state run from reset, and the two-pass runs with four and six tiles
.PHONY: four-state two-pass
four-state:
	tools/sim/four_state.sh

two-pass:
	tools/sim/two_pass.sh

# The derivative's own bench at its four tiles, with the directed tests that its copy adds
.PHONY: top4-two-pass
top4-two-pass: $(TOP4)/stamps/src
	DESIGN=$(abspath designs/vxu_top4.json) BENCH_INCLUDE=$(abspath $(TOP4_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep" OUT=$(abspath $(BUILD)/sim/two_pass_top4) tools/sim/two_pass.sh 4

# SLVT share of each routed level, counted without taps, fill and decap
.PHONY: slvt-share
slvt-share: $(TILE)/vxu_tile_final.def $(TOP)/vxu_top_final.def
	LEFS="$(ASAP7_LEFS)" DEF=$(TILE)/vxu_tile_final.def openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$(TOP)/vxu_top_final.def \
	  openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

# Short timing excerpts of both levels' runs and of flat timing, for the run records
timing-excerpts:
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile --top-run $(BUILD)/signoff/vxu_top \
	  --flat $(BUILD)/flat/signoff --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts.rst
