# FOUR-TILE DERIVATIVE WITH SPARE CELLS
# Release 1.6 builds the derivative as release 1.5 does, from its patched copy (make top4-src) in its outline, tile
# places and pins, on the spare tile and with spare clusters of its own. Synthesis reads the spare tile's view. The
# cell stays vxu_top4.
TOP4_SPARE          := $(BUILD)/vxu_top4_spare
TOP4_SPARE_CONFIG   := flow/vxu_top4_spare/config.mk
TOP4_SPARE_SIGNOFF  ?= signoff/vxu_top4_spare.toml
TOP4_SPARE_RESULTS  := $(call orfs_results,$(TOP4_SPARE),vxu_top4)
TOP4_SPARE_NETLIST  := $(TOP4_SPARE)/synth/vxu_top4.v
TOP4_SPARE_LEFS      = $(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef

.PHONY: top4-spare-synth top4-spare-floorplan top4-spare-place top4-spare-cts top4-spare-grt top4-spare-route
.PHONY: top4-spare-final top4-spare-gds top4-spare-image top4-spare-sources top4-spare-signoff top4-spare-early
.PHONY: top4-spare-ci

top4-spare-synth: $(TOP4_SPARE_NETLIST)
top4-spare-floorplan: $(TOP4_SPARE_RESULTS)/2_floorplan.odb
top4-spare-place: $(TOP4_SPARE)/vxu_top4_placed.def
top4-spare-sources: $(TOP4_SPARE)/vxu_top4.sources.toml
top4-spare-cts: $(TOP4_SPARE)/vxu_top4_cts.def
top4-spare-grt: $(TOP4_SPARE)/vxu_top4_grt.def
top4-spare-route: $(TOP4_SPARE_RESULTS)/5_route.odb
top4-spare-final: $(TOP4_SPARE)/vxu_top4_final.def
top4-spare-gds: $(TOP4_SPARE)/vxu_top4.gds
top4-spare-image: $(TOP4_SPARE)/vxu_top4_routed.png

# Synthesis of the derivative's patched copy against the spare tile's view
TOP4_SPARE_SYNTH_INPUTS = $(TOP4_RTL) $(TILE_SPARE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc $(TOP_CONFIG) \
	$(TOP4_CONFIG) $(TOP4_SPARE_CONFIG)

$(TOP4_SPARE)/stamps/synth: $(TOP4_SPARE_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_SYNTH_INPUTS))

$(TOP4_SPARE_NETLIST): $(TOP4_SPARE)/stamps/synth
	$(call synthesize,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE),vxu_top4,$(TOP4_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: one row of tiles, pins, bands, scan flops and power grid
TOP4_SPARE_FLOORPLAN_INPUTS = $(TOP4_SPARE_NETLIST) $(TILE_SPARE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc \
	constraints/vxu_top4_flow.sdc $(TOP_CONFIG) \
	$(TOP_BACKEND) $(RESPIN_CONFIG) $(TOP4_CONFIG) $(TOP4_SPARE_CONFIG) flow/vxu_top4/outline.tcl flow/vxu_top4/macros.tcl \
	flow/vxu_top4/regions.tcl flow/vxu_top4/pins.tcl flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl \
	flow/common/scan_swap.tcl

$(TOP4_SPARE)/stamps/floorplan: $(TOP4_SPARE_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_FLOORPLAN_INPUTS))

$(TOP4_SPARE_RESULTS)/2_floorplan.odb: $(TOP4_SPARE)/stamps/floorplan
	mkdir -p $(TOP4_SPARE_RESULTS)
	cp $(TOP4_SPARE_NETLIST) $(TOP4_SPARE_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top4_flow.sdc $(TOP4_SPARE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-1_synth do-floorplan

# Placement, scan stitching and the spare clusters
TOP4_SPARE_PLACE_INPUTS = $(TOP4_SPARE_RESULTS)/2_floorplan.odb $(TOP4_CONFIG) $(TOP4_SPARE_CONFIG) flow/vxu_top/place.tcl flow/vxu_top/repair.tcl \
	flow/common/scan_stitch.tcl $(TOP_SPARE_HOOKS)

$(TOP4_SPARE)/stamps/place: $(TOP4_SPARE_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_PLACE_INPUTS))

$(TOP4_SPARE_RESULTS)/3_place.odb: $(TOP4_SPARE)/stamps/place
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-place

$(TOP4_SPARE)/vxu_top4_placed.def: $(TOP4_SPARE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_SPARE)/write_def.log)

# Clock tree with the derivative's trunk and register clock balance, then timing repair
TOP4_SPARE_CTS_INPUTS = $(TOP4_SPARE_RESULTS)/3_place.odb $(TOP4_CONFIG) $(TOP4_SPARE_CONFIG) tools/flow.mk flow/vxu_top4/outline.tcl \
	$(TILE_SPARE_VIEWS)/vxu_tile_SS.latency $(TILE_SPARE_VIEWS)/vxu_tile_FF.latency flow/vxu_top4/clock_trunk.tcl \
	flow/vxu_top4/cts.tcl flow/vxu_top_respin/issue_delay.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	$(TOP_SPARE_HOOKS)

$(TOP4_SPARE)/stamps/cts: $(TOP4_SPARE_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_CTS_INPUTS))

$(TOP4_SPARE_RESULTS)/4_cts.odb: $(TOP4_SPARE)/stamps/cts
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-cts

$(TOP4_SPARE)/vxu_top4_cts.def: $(TOP4_SPARE_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_SPARE)/write_cts_def.log)

# Global route and repair on its parasitics
TOP4_SPARE_GRT_INPUTS = $(TOP4_SPARE_RESULTS)/4_cts.odb $(TOP4_CONFIG) $(TOP4_SPARE_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl \
	flow/vxu_top_respin/grt.tcl flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl \
	flow/vxu_top4/grt.tcl flow/vxu_top4/grt_post.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	scripts/timing_correlation.tcl flow/vxu_top_spare/grt_post.tcl

$(TOP4_SPARE)/stamps/grt: $(TOP4_SPARE_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_GRT_INPUTS))

$(TOP4_SPARE_RESULTS)/5_1_grt.odb: $(TOP4_SPARE)/stamps/grt
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-grt

$(TOP4_SPARE)/vxu_top4_grt.def: $(TOP4_SPARE_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_SPARE)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP4_SPARE_ROUTE_INPUTS = $(TOP4_SPARE_RESULTS)/5_1_grt.odb $(TOP4_CONFIG) $(TOP4_SPARE_CONFIG)

$(TOP4_SPARE)/stamps/route: $(TOP4_SPARE_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_ROUTE_INPUTS))

$(TOP4_SPARE_RESULTS)/5_route.odb: $(TOP4_SPARE)/stamps/route
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-route

# Final database, netlist, DEF and parasitics
TOP4_SPARE_FINAL_INPUTS = $(TOP4_SPARE_RESULTS)/5_route.odb flow/vxu_top/final.tcl

$(TOP4_SPARE)/stamps/final: $(TOP4_SPARE_FINAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_FINAL_INPUTS))

$(TOP4_SPARE_RESULTS)/6_final.def: $(TOP4_SPARE)/stamps/final
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-finish

$(TOP4_SPARE_RESULTS)/6_final.odb $(TOP4_SPARE_RESULTS)/6_final.spef $(TOP4_SPARE_RESULTS)/6_final.v: $(TOP4_SPARE_RESULTS)/6_final.def ;

$(TOP4_SPARE)/vxu_top4_final.def: $(TOP4_SPARE_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_SPARE)/write_final_def.log)
	cp $(TOP4_SPARE_RESULTS)/6_final.v $(TOP4_SPARE)/vxu_top4_final.v

$(TOP4_SPARE)/vxu_top4.gds: $(TOP4_SPARE_RESULTS)/6_final.def $(TILE_SPARE_GDS)
	$(call orfs,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE)) do-gds
	cp $(TOP4_SPARE_RESULTS)/6_final.gds $@

# Supply bumps as sign-off sources, read from the straps of the derivative's floorplan
$(TOP4_SPARE)/vxu_top4.sources.toml: $(TOP4_SPARE_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP4_SPARE)/bumps.log)
	sed -i 's/(make top-sources)/(make top4-sources)/' $@

# Picture of the routed derivative
$(TOP4_SPARE)/vxu_top4_routed.png: $(TOP4_SPARE)/vxu_top4_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(TOP4_SPARE_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP4_SPARE)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@


# SIGN-OFF
top4-spare-signoff: $(TOP4_SPARE)/vxu_top4_final.def $(TOP4_SPARE)/vxu_top4.gds $(TOP4)/stamps/src $(TOP4)/vxu_top4_final.def \
	$(TOP4_SPARE)/vxu_top4.sources.toml
	nice signoff run $(TOP4_SPARE_SIGNOFF) --out $(BUILD)/signoff/vxu_top4_spare

top4-spare-early: $(TOP4_SPARE)/vxu_top4_placed.def $(TOP4)/stamps/src
	signoff run $(TOP4_SPARE_SIGNOFF) --early $< --out $(TOP4_SPARE)/early

top4-spare-ci: top4-spare-early top4-spare-final

# CHECKS
# The project's own checks, as on the derivative, against the spare tile's sign-off run and views
.PHONY: top4-spare-flat-timing top4-spare-slvt-share top4-spare-four-state top4-spare-two-pass top4-spare-scan
.PHONY: top4-spare-ir top4-spare-hold-cells top4-spare-crossings top4-spare-correlation top4-spare-timing-excerpts
.PHONY: top4-spare-checks

top4-spare-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	DESIGN=vxu_top4 TOP_RUN=$(BUILD)/signoff/vxu_top4_spare TILE_RUN=$(BUILD)/signoff/vxu_tile_spare \
	OUT=$(BUILD)/flat/top4_spare THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top4-spare-slvt-share: $(TOP4_SPARE)/vxu_top4_final.def
	LEFS="$(TOP4_SPARE_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top4-spare-four-state: $(TOP4)/stamps/src
	DESIGN=$(abspath designs/vxu_top4_spare.json) BENCH_INCLUDE=$(abspath $(TOP4_SRC)/tb) BENCH_PLUSARGS=+tiles=4 \
	OUT=$(abspath $(BUILD)/sim/four_state_top4_spare) tools/sim/four_state.sh

top4-spare-two-pass: $(TOP4)/stamps/src
	DESIGN=$(abspath designs/vxu_top4_spare.json) BENCH_INCLUDE=$(abspath $(TOP4_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep" OUT=$(abspath $(BUILD)/sim/two_pass_top4_spare) tools/sim/two_pass.sh 4

top4-spare-scan: $(TOP4_SPARE)/vxu_top4_final.def $(TILE_SPARE)/vxu_tile_final.def
	TOP_NETLIST=$(abspath $(TOP4_SPARE)/vxu_top4_final.v) \
	TOP_LOGS=$(abspath $(TOP4_SPARE)/orfs/logs/asap7/vxu_top4/base) \
	TILE_NETLIST=$(abspath $(TILE_SPARE)/vxu_tile_final.v) TILE_LOGS=$(abspath $(TILE_SPARE)/orfs/logs/asap7/vxu_tile/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top4_spare) tools/sim/scan_shift.sh vxu_top4

top4-spare-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top4_spare --tile-run $(BUILD)/signoff/vxu_tile_spare \
	  --limits signoff/vxu_top4.limits.toml --name vxu_top4 --tiles 4 --images $(BUILD)/ir/top4_spare

# Hold buffers against the derivative's bound of release 1.5, with its count beside them
top4-spare-hold-cells: $(TOP4_SPARE)/vxu_top4_final.def
	python3 scripts/hold_cells.py --netlist $(TOP4_SPARE)/vxu_top4_final.v --max 950 --released $(TOP4)/vxu_top4_final.v

top4-spare-crossings:
	mkdir -p $(BUILD)/crossings/top4_spare
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))"; \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))"; \
	for name in SS FF; do \
	  libs=LIBS_$$name; \
	  CROSS_DESIGN=vxu_top4 CROSS_CORNER=$$name CROSS_MIN_PS=0 CROSS_LIBS="$${!libs}" \
	  CROSS_TILE_VIEW=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.lib \
	  CROSS_NETLIST=$(BUILD)/signoff/vxu_top4_spare/layout/final.v \
	  CROSS_SPEF=$(BUILD)/signoff/vxu_top4_spare/parasitics/$$name.spef CROSS_SDC=constraints/vxu_top_func.sdc \
	  sta -no_splash -no_init -threads 2 -exit scripts/crossing_margin.tcl > $(BUILD)/crossings/top4_spare/$$name.log 2>&1; \
	  status=$$?; sed -n '1,5p' $(BUILD)/crossings/top4_spare/$$name.log; \
	  grep -E '^(PASS|FAIL) crossings' $(BUILD)/crossings/top4_spare/$$name.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

top4-spare-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	CORR_DESIGN=vxu_top4 RESULTS=$(TOP4_SPARE_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top4_spare \
	OUT=$(BUILD)/correlation/top4_spare REPAIR=$(TOP4_SPARE)/orfs/reports/asap7/vxu_top4/base/5_timing_ends.tsv \
	HOLD_BOUND="$$($(call orfs_value,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE),HOLD_SLACK_MARGIN))" scripts/timing_correlation.sh

top4-spare-timing-excerpts: top4-spare-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile_spare --top-run $(BUILD)/signoff/vxu_top4_spare \
	  --top-name vxu_top4_spare --flat $(BUILD)/flat/top4_spare --title "Timing of the four-tile spare derivative" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_top4_spare.rst

top4-spare-checks: top4-spare-flat-timing top4-spare-slvt-share top4-spare-four-state top4-spare-two-pass \
	top4-spare-scan top4-spare-ir top4-spare-handoff top4-spare-hold-cells top4-spare-crossings \
	top4-spare-correlation top4-spare-equiv top4-spare-timing-excerpts top4-spare-image top4-spare-cells

# Map of the spare clusters
$(TOP4_SPARE)/spare_map.png: $(TOP4_SPARE)/vxu_top4_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --prefix spare_top_ --macro-size vxu_tile 106.92 53.46 --width 960 --out $@

top4-spare-image: $(TOP4_SPARE)/spare_map.png
