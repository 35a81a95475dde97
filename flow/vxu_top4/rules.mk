# FOUR-TILE DERIVATIVE
# Release 1.3 builds the block with four tiles in one row, in its own outline, from the release 1.1 RTL (the ECO's
# patched copy) with TILES set to 4 by a patch of its own. From release 1.5 the same patch names the top vxu_top4, in
# rtl/vxu_top4.sv of the copy, so that none of the derivative's views carries the eight-tile block's cell name.
TOP4          := $(BUILD)/vxu_top4
TOP4_SRC      := $(TOP4)/src
TOP4_CONFIG   := flow/vxu_top4/config.mk
TOP4_SIGNOFF  ?= signoff/vxu_top4.toml
TOP4_RESULTS  := $(call orfs_results,$(TOP4),vxu_top4)
TOP4_NETLIST  := $(TOP4)/synth/vxu_top4.v
TOP4_PATCH    := eco/vxu_top4_rtl.patch
TOP4_RTL      := $(patsubst $(TOP4_SRC)/rtl/vxu_top.sv,$(TOP4_SRC)/rtl/vxu_top4.sv,$(patsubst rtl/%,$(TOP4_SRC)/rtl/%,$(TOP_RTL)))
TOP4_LEFS      = $(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef
export TOP4_NETLIST

.PHONY: top4-src top4-synth top4-floorplan top4-place top4-cts top4-grt top4-route top4-final top4-gds top4-image
.PHONY: top4-sources top4-signoff top4-early top4-ci

top4-src: $(TOP4)/stamps/src
top4-synth: $(TOP4_NETLIST)
top4-floorplan: $(TOP4_RESULTS)/2_floorplan.odb
top4-place: $(TOP4)/vxu_top4_placed.def
top4-sources: $(TOP4)/vxu_top4.sources.toml
top4-cts: $(TOP4)/vxu_top4_cts.def
top4-grt: $(TOP4)/vxu_top4_grt.def
top4-route: $(TOP4_RESULTS)/5_route.odb
top4-final: $(TOP4)/vxu_top4_final.def
top4-gds: $(TOP4)/vxu_top4.gds
top4-image: $(TOP4)/vxu_top4_routed.png

# Sources: the ECO's patched copy, with the tile count patched in
$(TOP4)/stamps/src.inputs: $(TOP_ECO_SRC_INPUTS) $(TOP4_PATCH) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_SRC_INPUTS) $(TOP4_PATCH))

$(TOP4)/stamps/src: $(TOP4)/stamps/src.inputs $(TOP_ECO)/stamps/src
	rm -rf $(TOP4_SRC)
	mkdir -p $(TOP4)
	cp -r $(TOP_ECO_SRC) $(TOP4_SRC)
	patch -p1 -s -d $(TOP4_SRC) < $(TOP4_PATCH)
	touch $@

$(TOP4_RTL): $(TOP4)/stamps/src ;

# Synthesis, with the release's script and settings
TOP4_SYNTH_INPUTS = $(TOP4_RTL) $(TILE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc $(TOP_CONFIG)

$(TOP4)/stamps/synth: $(TOP4_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SYNTH_INPUTS))

$(TOP4_NETLIST): $(TOP4)/stamps/synth
	$(call synthesize,$(TOP_CONFIG),$(TOP4),vxu_top4,$(TOP4_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: one row of tiles, pins, bands, scan flops and power grid
TOP4_FLOORPLAN_INPUTS = $(TOP4_NETLIST) $(TILE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc \
	constraints/vxu_top4_flow.sdc $(TOP_CONFIG) \
	$(TOP_BACKEND) $(RESPIN_CONFIG) $(TOP4_CONFIG) flow/vxu_top4/outline.tcl flow/vxu_top4/macros.tcl \
	flow/vxu_top4/regions.tcl flow/vxu_top4/pins.tcl flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl \
	flow/common/scan_swap.tcl

$(TOP4)/stamps/floorplan: $(TOP4_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_FLOORPLAN_INPUTS))

$(TOP4_RESULTS)/2_floorplan.odb: $(TOP4)/stamps/floorplan
	mkdir -p $(TOP4_RESULTS)
	cp $(TOP4_NETLIST) $(TOP4_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top4_flow.sdc $(TOP4_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-1_synth do-floorplan

# Placement and scan stitching
TOP4_PLACE_INPUTS = $(TOP4_RESULTS)/2_floorplan.odb $(TOP4_CONFIG) flow/vxu_top/place.tcl flow/vxu_top/repair.tcl \
	flow/common/scan_stitch.tcl

$(TOP4)/stamps/place: $(TOP4_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PLACE_INPUTS))

$(TOP4_RESULTS)/3_place.odb: $(TOP4)/stamps/place
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-place

$(TOP4)/vxu_top4_placed.def: $(TOP4_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4)/write_def.log)

# Clock tree with the derivative's trunk and register clock balance, then timing repair
TOP4_CTS_INPUTS = $(TOP4_RESULTS)/3_place.odb $(TOP4_CONFIG) tools/flow.mk flow/vxu_top4/outline.tcl \
	$(TILE_VIEWS)/vxu_tile_SS.latency $(TILE_VIEWS)/vxu_tile_FF.latency flow/vxu_top4/clock_trunk.tcl \
	flow/vxu_top4/cts.tcl flow/vxu_top_respin/issue_delay.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc

$(TOP4)/stamps/cts: $(TOP4_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_CTS_INPUTS))

$(TOP4_RESULTS)/4_cts.odb: $(TOP4)/stamps/cts
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-cts

$(TOP4)/vxu_top4_cts.def: $(TOP4_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4)/write_cts_def.log)

# Global route and repair on its parasitics
TOP4_GRT_INPUTS = $(TOP4_RESULTS)/4_cts.odb $(TOP4_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl \
	flow/vxu_top_respin/grt.tcl flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl \
	flow/vxu_top4/grt.tcl flow/vxu_top4/grt_post.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	scripts/timing_correlation.tcl

$(TOP4)/stamps/grt: $(TOP4_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_GRT_INPUTS))

$(TOP4_RESULTS)/5_1_grt.odb: $(TOP4)/stamps/grt
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-grt

$(TOP4)/vxu_top4_grt.def: $(TOP4_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP4_ROUTE_INPUTS = $(TOP4_RESULTS)/5_1_grt.odb $(TOP4_CONFIG)

$(TOP4)/stamps/route: $(TOP4_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_ROUTE_INPUTS))

$(TOP4_RESULTS)/5_route.odb: $(TOP4)/stamps/route
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-route

# Final database, netlist, DEF and parasitics
TOP4_FINAL_INPUTS = $(TOP4_RESULTS)/5_route.odb flow/vxu_top/final.tcl

$(TOP4)/stamps/final: $(TOP4_FINAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_FINAL_INPUTS))

$(TOP4_RESULTS)/6_final.def: $(TOP4)/stamps/final
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-finish

$(TOP4_RESULTS)/6_final.odb $(TOP4_RESULTS)/6_final.spef $(TOP4_RESULTS)/6_final.v: $(TOP4_RESULTS)/6_final.def ;

$(TOP4)/vxu_top4_final.def: $(TOP4_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4)/write_final_def.log)
	cp $(TOP4_RESULTS)/6_final.v $(TOP4)/vxu_top4_final.v

$(TOP4)/vxu_top4.gds: $(TOP4_RESULTS)/6_final.def $(TILE_GDS)
	$(call orfs,$(TOP4_CONFIG),$(TOP4)) do-gds
	cp $(TOP4_RESULTS)/6_final.gds $@

# Supply bumps as sign-off sources, read from the straps of the derivative's floorplan
$(TOP4)/vxu_top4.sources.toml: $(TOP4_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP4)/bumps.log)
	sed -i 's/(make top-sources)/(make top4-sources)/' $@

# Picture of the routed derivative
$(TOP4)/vxu_top4_routed.png: $(TOP4)/vxu_top4_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(TOP4_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP4)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# SIGN-OFF OF THE DERIVATIVE
top4-signoff: $(TOP4)/vxu_top4_final.def $(TOP4)/vxu_top4.gds $(TOP4)/stamps/src $(TOP4)/vxu_top4.sources.toml
	nice signoff run $(TOP4_SIGNOFF) --out $(BUILD)/signoff/vxu_top4

top4-early: $(TOP4)/vxu_top4_placed.def $(TOP4)/stamps/src
	signoff run $(TOP4_SIGNOFF) --early $< --out $(TOP4)/early

top4-ci: top4-early top4-final

# CHECKS OF THE DERIVATIVE
# The project's own checks, as on the other tops, at four tiles
.PHONY: top4-flat-timing top4-slvt-share top4-four-state top4-scan top4-ir top4-handoff top4-hold-cells
.PHONY: top4-timing-excerpts top4-crossings top4-checks

top4-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	DESIGN=vxu_top4 TOP_RUN=$(BUILD)/signoff/vxu_top4 TILE_RUN=$(BUILD)/signoff/vxu_tile OUT=$(BUILD)/flat/top4 \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top4-slvt-share: $(TOP4)/vxu_top4_final.def
	LEFS="$(TOP4_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top4-four-state: $(TOP4)/stamps/src
	DESIGN=$(abspath designs/vxu_top4.json) BENCH_INCLUDE=$(abspath $(TOP4_SRC)/tb) BENCH_PLUSARGS=+tiles=4 \
	OUT=$(abspath $(BUILD)/sim/four_state_top4) tools/sim/four_state.sh

top4-scan: $(TOP4)/vxu_top4_final.def
	TOP_NETLIST=$(abspath $(TOP4)/vxu_top4_final.v) TOP_LOGS=$(abspath $(TOP4)/orfs/logs/asap7/vxu_top4/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top4) tools/sim/scan_shift.sh vxu_top4

top4-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top4 --tile-run $(BUILD)/signoff/vxu_tile \
	  --limits signoff/vxu_top4.limits.toml --name vxu_top4 --tiles 4 --images $(BUILD)/ir/top4

top4-handoff: $(TOP4)/vxu_top4_final.def $(TOP4)/vxu_top4.gds
	$(MAKE) --no-print-directory top-handoff TOP_HANDOFF_DATABASE=$(TOP4_RESULTS)/6_final.odb \
	  TOP_HANDOFF_NETLIST=$(TOP4_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP4)/vxu_top4.gds \
	  TOP_HANDOFF_NAME=vxu_top4 TOP_HANDOFF=$(HANDOFF)/vxu_top4

# Margins on the crossings between the register domain and the core, both directions, hold and setup, at SS and FF,
# from the sign-off run's netlist and parasitics with the tile's views
top4-crossings:
	mkdir -p $(BUILD)/crossings/top4
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))"; \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))"; \
	for name in SS FF; do \
	  libs=LIBS_$$name; \
	  CROSS_DESIGN=vxu_top4 CROSS_CORNER=$$name CROSS_MIN_PS=0 CROSS_LIBS="$${!libs}" CROSS_TILE_VIEW=$(TILE_VIEWS)/vxu_tile_$$name.lib \
	  CROSS_NETLIST=$(BUILD)/signoff/vxu_top4/layout/final.v CROSS_SPEF=$(BUILD)/signoff/vxu_top4/parasitics/$$name.spef \
	  CROSS_SDC=constraints/vxu_top_func.sdc \
	  sta -no_splash -no_init -threads 2 -exit scripts/crossing_margin.tcl > $(BUILD)/crossings/top4/$$name.log 2>&1; \
	  status=$$?; sed -n '1,5p' $(BUILD)/crossings/top4/$$name.log; grep -E '^(PASS|FAIL) crossings' $(BUILD)/crossings/top4/$$name.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Hold buffers of the derivative, with the respin's count beside them. The bound is the release layout's 864 and a
# tenth more for small changes to the layout.
top4-hold-cells: $(TOP4)/vxu_top4_final.def
	python3 scripts/hold_cells.py --netlist $(TOP4)/vxu_top4_final.v --max 950 --released $(RESPIN)/vxu_top_final.v

top4-timing-excerpts: top4-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile --top-run $(BUILD)/signoff/vxu_top4 \
	  --top-name vxu_top4 --flat $(BUILD)/flat/top4 --title "Timing of the derivative's release run" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_top4.rst

top4-checks: top4-flat-timing top4-slvt-share top4-four-state top4-scan top4-ir top4-handoff top4-hold-cells \
	top4-correlation respin-correlation \
	top4-crossings top4-equiv top4-timing-excerpts top4-image

# FLOW AGAINST SIGN-OFF
# The router's reading after repair and on the final layout beside sign-off's, at the least-slack ends of each check.
# Where sign-off reads a hold end under the hold margin, the repair's reading must not lie above sign-off's by more
# than the margin.
.PHONY: top4-correlation respin-correlation
top4-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_VIEWS) \
	CORR_DESIGN=vxu_top4 RESULTS=$(TOP4_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top4 OUT=$(BUILD)/correlation/top4 \
	REPAIR=$(TOP4)/orfs/reports/asap7/vxu_top4/base/5_timing_ends.tsv \
	HOLD_BOUND="$$($(call orfs_value,$(TOP4_CONFIG),$(TOP4),HOLD_SLACK_MARGIN))" scripts/timing_correlation.sh

# The respin's released layout, read the same way without a change to its build
respin-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_VIEWS) \
	RESULTS=$(RESPIN_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top_respin OUT=$(BUILD)/correlation/respin \
	scripts/timing_correlation.sh
