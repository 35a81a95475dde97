# EIGHT-TILE TOP WITH SPARE CELLS
# Release 1.6 builds the eight-tile top as the respin does, from the release 1.1 RTL (the ECO's patched copy) in the
# released outline, tile places and pins, on the spare tile and with spare clusters of its own. The cell stays vxu_top.
TOP_SPARE          := $(BUILD)/vxu_top_spare
TOP_SPARE_CONFIG   := flow/vxu_top_spare/config.mk
TOP_SPARE_SIGNOFF  ?= signoff/vxu_top_spare.toml
TOP_SPARE_RESULTS  := $(call orfs_results,$(TOP_SPARE),vxu_top)
TOP_SPARE_NETLIST  := $(TOP_SPARE)/synth/vxu_top.v
TOP_SPARE_LEFS      = $(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef
TOP_SPARE_HOOKS    := flow/vxu_top_spare/spares.tcl flow/vxu_top_spare/clock_trunk.tcl \
	flow/common/spare_cells.tcl \
	flow/common/spare_sites.py flow/common/spare_fix.tcl

.PHONY: top-spare-synth top-spare-floorplan top-spare-place top-spare-cts top-spare-grt top-spare-route
.PHONY: top-spare-final top-spare-gds top-spare-image top-spare-sources top-spare-signoff top-spare-early top-spare-ci

top-spare-synth: $(TOP_SPARE_NETLIST)
top-spare-floorplan: $(TOP_SPARE_RESULTS)/2_floorplan.odb
top-spare-place: $(TOP_SPARE)/vxu_top_placed.def
top-spare-cts: $(TOP_SPARE)/vxu_top_cts.def
top-spare-grt: $(TOP_SPARE)/vxu_top_grt.def
top-spare-route: $(TOP_SPARE_RESULTS)/5_route.odb
top-spare-final: $(TOP_SPARE)/vxu_top_final.def
top-spare-gds: $(TOP_SPARE)/vxu_top.gds
top-spare-image: $(TOP_SPARE)/vxu_top_routed.png
top-spare-sources: $(TOP_SPARE)/vxu_top.sources.toml

# Synthesis: the ECO's netlist of the patched RTL, with its log and stages, as the respin takes it. A synthesis of its
# own against the spare tile's view gave a placement on which the tree builder made 449 clock nets against the
# respin's 270, and 1.0 mW more clock power under the virus.
$(TOP_SPARE)/stamps/synth: $(TOP_ECO)/synth/vxu_top.v FORCE
	@$(call content_stamp,$@,$(TOP_ECO)/synth/vxu_top.v)

$(TOP_SPARE_NETLIST): $(TOP_SPARE)/stamps/synth
	rm -rf $(TOP_SPARE)/synth
	cp -r $(TOP_ECO)/synth $(TOP_SPARE)/synth

# Floorplan: tiles, pins, bands, scan flops and power grid, as released
TOP_SPARE_FLOORPLAN_INPUTS = $(TOP_SPARE_NETLIST) $(TILE_SPARE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc \
	constraints/vxu_top4_flow.sdc $(TOP_CONFIG) $(TOP_BACKEND) $(RESPIN_CONFIG) $(TOP_SPARE_CONFIG) \
	flow/vxu_top/outline.tcl flow/vxu_top/macros.tcl flow/vxu_top/regions.tcl flow/vxu_top/pins.tcl \
	flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl flow/common/scan_swap.tcl

$(TOP_SPARE)/stamps/floorplan: $(TOP_SPARE_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_FLOORPLAN_INPUTS))

$(TOP_SPARE_RESULTS)/2_floorplan.odb: $(TOP_SPARE)/stamps/floorplan
	mkdir -p $(TOP_SPARE_RESULTS)
	cp $(TOP_SPARE_NETLIST) $(TOP_SPARE_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top4_flow.sdc $(TOP_SPARE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-1_synth do-floorplan

# Placement, scan stitching and the spare clusters
TOP_SPARE_PLACE_INPUTS = $(TOP_SPARE_RESULTS)/2_floorplan.odb $(TOP_SPARE_CONFIG) flow/vxu_top/place.tcl \
	flow/vxu_top/repair.tcl flow/common/scan_stitch.tcl $(TOP_SPARE_HOOKS)

$(TOP_SPARE)/stamps/place: $(TOP_SPARE_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_PLACE_INPUTS))

$(TOP_SPARE_RESULTS)/3_place.odb: $(TOP_SPARE)/stamps/place
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-place

$(TOP_SPARE)/vxu_top_placed.def: $(TOP_SPARE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_SPARE)/write_def.log)

# Clock tree: the respin's trunk and balance, then repair
TOP_SPARE_CTS_INPUTS = $(TOP_SPARE_RESULTS)/3_place.odb $(TOP_SPARE_CONFIG) tools/flow.mk flow/vxu_top/outline.tcl \
	$(TILE_SPARE_VIEWS)/vxu_tile_SS.latency $(TILE_SPARE_VIEWS)/vxu_tile_FF.latency flow/vxu_top/clock_trunk.tcl \
	flow/vxu_top_respin/clock_trunk.tcl flow/vxu_top_respin/cts.tcl flow/vxu_top_respin/issue_delay.tcl \
	constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc $(TOP_SPARE_HOOKS)

$(TOP_SPARE)/stamps/cts: $(TOP_SPARE_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_CTS_INPUTS))

$(TOP_SPARE_RESULTS)/4_cts.odb: $(TOP_SPARE)/stamps/cts
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-cts

$(TOP_SPARE)/vxu_top_cts.def: $(TOP_SPARE_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_SPARE)/write_cts_def.log)

# Global route and repair on its parasitics, with the port budgets read again there
TOP_SPARE_GRT_INPUTS = $(TOP_SPARE_RESULTS)/4_cts.odb $(TOP_SPARE_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl \
	flow/vxu_top_respin/grt.tcl flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl \
	flow/vxu_top4/grt.tcl flow/vxu_top4/grt_post.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	scripts/timing_correlation.tcl flow/vxu_top_spare/grt_post.tcl

$(TOP_SPARE)/stamps/grt: $(TOP_SPARE_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_GRT_INPUTS))

$(TOP_SPARE_RESULTS)/5_1_grt.odb: $(TOP_SPARE)/stamps/grt
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-grt

$(TOP_SPARE)/vxu_top_grt.def: $(TOP_SPARE_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_SPARE)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP_SPARE_ROUTE_INPUTS = $(TOP_SPARE_RESULTS)/5_1_grt.odb $(TOP_SPARE_CONFIG)

$(TOP_SPARE)/stamps/route: $(TOP_SPARE_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_ROUTE_INPUTS))

$(TOP_SPARE_RESULTS)/5_route.odb: $(TOP_SPARE)/stamps/route
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-route

# Final database, netlist, DEF and parasitics
TOP_SPARE_FINAL_INPUTS = $(TOP_SPARE_RESULTS)/5_route.odb flow/vxu_top/final.tcl

$(TOP_SPARE)/stamps/final: $(TOP_SPARE_FINAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_FINAL_INPUTS))

$(TOP_SPARE_RESULTS)/6_final.def: $(TOP_SPARE)/stamps/final
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-finish

$(TOP_SPARE_RESULTS)/6_final.odb $(TOP_SPARE_RESULTS)/6_final.spef $(TOP_SPARE_RESULTS)/6_final.v: \
	$(TOP_SPARE_RESULTS)/6_final.def ;

$(TOP_SPARE)/vxu_top_final.def: $(TOP_SPARE_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_SPARE)/write_final_def.log)
	cp $(TOP_SPARE_RESULTS)/6_final.v $(TOP_SPARE)/vxu_top_final.v

$(TOP_SPARE)/vxu_top.gds: $(TOP_SPARE_RESULTS)/6_final.def $(TILE_SPARE_GDS)
	$(call orfs,$(TOP_SPARE_CONFIG),$(TOP_SPARE)) do-gds
	cp $(TOP_SPARE_RESULTS)/6_final.gds $@

# Supply bumps as sign-off sources, read from the straps of the floorplan
$(TOP_SPARE)/vxu_top.sources.toml: $(TOP_SPARE_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP_SPARE)/bumps.log)

# Picture of the routed top
$(TOP_SPARE)/vxu_top_routed.png: $(TOP_SPARE)/vxu_top_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(TOP_SPARE_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP_SPARE)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# SIGN-OFF
# The bench with the injection sweep is the respin's copy (make respin-src).
top-spare-signoff: $(TOP_SPARE)/vxu_top_final.def $(TOP_SPARE)/vxu_top.gds $(TOP_SPARE)/vxu_top.sources.toml \
	$(TOP_ECO)/stamps/src $(RESPIN)/stamps/src $(RESPIN)/vxu_top_final.def
	nice signoff run $(TOP_SPARE_SIGNOFF) --out $(BUILD)/signoff/vxu_top_spare

top-spare-early: $(TOP_SPARE)/vxu_top_placed.def $(TOP_ECO)/stamps/src $(RESPIN)/stamps/src
	signoff run $(TOP_SPARE_SIGNOFF) --early $< --out $(TOP_SPARE)/early

top-spare-ci: top-spare-early top-spare-final

# CHECKS
# The project's own checks, as on the respin and the derivative, against the spare tile's sign-off run and views
.PHONY: top-spare-flat-timing top-spare-slvt-share top-spare-four-state top-spare-two-pass top-spare-scan top-spare-ir
.PHONY: top-spare-hold-cells top-spare-crossings top-spare-correlation top-spare-timing-excerpts top-spare-checks

top-spare-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	TOP_RUN=$(BUILD)/signoff/vxu_top_spare TILE_RUN=$(BUILD)/signoff/vxu_tile_spare OUT=$(BUILD)/flat/top_spare \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top-spare-slvt-share: $(TOP_SPARE)/vxu_top_final.def
	LEFS="$(TOP_SPARE_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top-spare-four-state: $(TOP_ECO)/stamps/src
	DESIGN=$(abspath designs/vxu_top_spare.json) BENCH_INCLUDE=$(abspath $(TOP_ECO_SRC)/tb) \
	OUT=$(abspath $(BUILD)/sim/four_state_top_spare) tools/sim/four_state.sh

top-spare-two-pass: $(RESPIN)/stamps/src
	DESIGN=$(abspath $(RESPIN_SRC)/designs/vxu_top_respin.json) BENCH_INCLUDE=$(abspath $(RESPIN_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep" OUT=$(abspath $(BUILD)/sim/two_pass_top_spare) tools/sim/two_pass.sh

top-spare-scan: $(TOP_SPARE)/vxu_top_final.def $(TILE_SPARE)/vxu_tile_final.def
	TOP_NETLIST=$(abspath $(TOP_SPARE)/vxu_top_final.v) TOP_LOGS=$(abspath $(TOP_SPARE)/orfs/logs/asap7/vxu_top/base) \
	TILE_NETLIST=$(abspath $(TILE_SPARE)/vxu_tile_final.v) TILE_LOGS=$(abspath $(TILE_SPARE)/orfs/logs/asap7/vxu_tile/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top_spare) tools/sim/scan_shift.sh vxu_top

top-spare-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top_spare --tile-run $(BUILD)/signoff/vxu_tile_spare \
	  --limits signoff/vxu_top.limits.toml --name vxu_top --images $(BUILD)/ir/top_spare

# Hold buffers against the respin's bound, with the respin's count beside them
top-spare-hold-cells: $(TOP_SPARE)/vxu_top_final.def
	python3 scripts/hold_cells.py --netlist $(TOP_SPARE)/vxu_top_final.v --max 2900 --released $(RESPIN)/vxu_top_final.v

# Margins on the crossings between the register domain and the core, both directions, hold and setup, at SS and FF
top-spare-crossings:
	mkdir -p $(BUILD)/crossings/top_spare
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))"; \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))"; \
	for name in SS FF; do \
	  libs=LIBS_$$name; \
	  CROSS_DESIGN=vxu_top CROSS_CORNER=$$name CROSS_MIN_PS=0 CROSS_LIBS="$${!libs}" \
	  CROSS_TILE_VIEW=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.lib \
	  CROSS_NETLIST=$(BUILD)/signoff/vxu_top_spare/layout/final.v \
	  CROSS_SPEF=$(BUILD)/signoff/vxu_top_spare/parasitics/$$name.spef CROSS_SDC=constraints/vxu_top_func.sdc \
	  sta -no_splash -no_init -threads 2 -exit scripts/crossing_margin.tcl > $(BUILD)/crossings/top_spare/$$name.log 2>&1; \
	  status=$$?; sed -n '1,5p' $(BUILD)/crossings/top_spare/$$name.log; \
	  grep -E '^(PASS|FAIL) crossings' $(BUILD)/crossings/top_spare/$$name.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The router's reading after repair and on the final layout beside sign-off's, as for the derivative
top-spare-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	RESULTS=$(TOP_SPARE_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top_spare OUT=$(BUILD)/correlation/top_spare \
	REPAIR=$(TOP_SPARE)/orfs/reports/asap7/vxu_top/base/5_timing_ends.tsv \
	HOLD_BOUND="$$($(call orfs_value,$(TOP_SPARE_CONFIG),$(TOP_SPARE),HOLD_SLACK_MARGIN))" scripts/timing_correlation.sh

top-spare-timing-excerpts: top-spare-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile_spare --top-run $(BUILD)/signoff/vxu_top_spare \
	  --top-name vxu_top_spare --flat $(BUILD)/flat/top_spare --title "Timing of the eight-tile spare top" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_top_spare.rst

top-spare-checks: top-spare-flat-timing top-spare-slvt-share top-spare-four-state top-spare-two-pass top-spare-scan \
	top-spare-ir top-spare-handoff top-spare-hold-cells top-spare-crossings top-spare-correlation top-spare-equiv \
	top-spare-timing-excerpts top-spare-image top-spare-cells

# Map of the spare clusters
$(TOP_SPARE)/spare_map.png: $(TOP_SPARE)/vxu_top_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --prefix spare_top_ --macro-size vxu_tile 106.92 53.46 --width 960 --out $@

top-spare-image: $(TOP_SPARE)/spare_map.png
