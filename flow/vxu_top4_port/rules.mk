# FOUR-TILE DERIVATIVE OF RELEASE 1.7
# The register port's patch on the derivative's patched copy (make top4-src), built as release 1.6 builds its spare
# derivative: its outline, tile places and pins, on the spare tile, with spare clusters of its own. Synthesis reads
# the spare tile's view. The cell stays vxu_top4.
TOP4_PORT          := $(BUILD)/vxu_top4_port
TOP4_PORT_CONFIG   := flow/vxu_top4_port/config.mk
TOP4_PORT_SIGNOFF  ?= signoff/vxu_top4_port.toml
TOP4_PORT_RESULTS  := $(call orfs_results,$(TOP4_PORT),vxu_top4)
TOP4_PORT_NETLIST  := $(TOP4_PORT)/synth/vxu_top4.v
TOP4_PORT_LEFS      = $(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef
TOP4_PORT_SRC      := $(TOP4_PORT)/src
TOP4_PORT_RTL       = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top4_port.json 2>/dev/null)

.PHONY: top4-port-src top4-port-synth top4-port-floorplan top4-port-place top4-port-cts top4-port-grt top4-port-route
.PHONY: top4-port-final top4-port-gds top4-port-image top4-port-sources top4-port-signoff top4-port-early
.PHONY: top4-port-ci

top4-port-src: $(TOP4_PORT)/stamps/src
top4-port-synth: $(TOP4_PORT_NETLIST)
top4-port-floorplan: $(TOP4_PORT_RESULTS)/2_floorplan.odb
top4-port-place: $(TOP4_PORT)/vxu_top4_placed.def
top4-port-sources: $(TOP4_PORT)/vxu_top4.sources.toml
top4-port-cts: $(TOP4_PORT)/vxu_top4_cts.def
top4-port-grt: $(TOP4_PORT)/vxu_top4_grt.def
top4-port-route: $(TOP4_PORT_RESULTS)/5_route.odb
top4-port-final: $(TOP4_PORT)/vxu_top4_final.def
top4-port-gds: $(TOP4_PORT)/vxu_top4.gds
top4-port-image: $(TOP4_PORT)/vxu_top4_routed.png

# Sources: the derivative's patched copy with the register port's RTL and bench patches and the port's directed tests
TOP4_PORT_SRC_INPUTS = $(TOP_ECO_SRC_INPUTS) $(TOP4_PATCH) $(PORT_RTL_PATCH) $(PORT_TB_PATCH) $(PORT_TB_TESTS)

$(TOP4_PORT)/stamps/src.inputs: $(TOP4_PORT_SRC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_SRC_INPUTS))

$(TOP4_PORT)/stamps/src: $(TOP4_PORT)/stamps/src.inputs $(TOP4)/stamps/src
	rm -rf $(TOP4_PORT_SRC)
	mkdir -p $(TOP4_PORT)
	cp -r $(TOP4_SRC) $(TOP4_PORT_SRC)
	for patch in $(PORT_RTL_PATCH) $(PORT_TB_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(TOP4_PORT_SRC) < $$patch || exit 1; \
	done
	cp $(PORT_TB_TESTS) $(TOP4_PORT_SRC)/tb
	touch $@

$(TOP4_PORT_RTL): $(TOP4_PORT)/stamps/src ;

# Synthesis of the patched copy against the spare tile's view, as release 1.6's derivative
TOP4_PORT_SYNTH_INPUTS = $(TOP4_PORT_RTL) $(TILE_SPARE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc \
	$(TOP_CONFIG) $(TOP4_CONFIG) $(TOP4_PORT_CONFIG)

$(TOP4_PORT)/stamps/synth: $(TOP4_PORT_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_SYNTH_INPUTS))

$(TOP4_PORT_NETLIST): $(TOP4_PORT)/stamps/synth
	$(call synthesize,$(TOP4_PORT_CONFIG),$(TOP4_PORT),vxu_top4,$(TOP4_PORT_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: one row of tiles, pins, bands, scan flops and power grid
TOP4_PORT_FLOORPLAN_INPUTS = $(TOP4_PORT_NETLIST) $(TILE_SPARE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc \
	constraints/vxu_top4_flow.sdc $(TOP_CONFIG) \
	$(TOP_BACKEND) $(RESPIN_CONFIG) $(TOP4_CONFIG) $(TOP4_PORT_CONFIG) flow/vxu_top4/outline.tcl flow/vxu_top4/macros.tcl \
	flow/vxu_top4/regions.tcl flow/vxu_top4/pins.tcl flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl \
	flow/common/scan_swap.tcl

$(TOP4_PORT)/stamps/floorplan: $(TOP4_PORT_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_FLOORPLAN_INPUTS))

$(TOP4_PORT_RESULTS)/2_floorplan.odb: $(TOP4_PORT)/stamps/floorplan
	mkdir -p $(TOP4_PORT_RESULTS)
	cp $(TOP4_PORT_NETLIST) $(TOP4_PORT_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top4_flow.sdc $(TOP4_PORT_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-1_synth do-floorplan

# Placement, scan stitching and the spare clusters
TOP4_PORT_PLACE_INPUTS = $(TOP4_PORT_RESULTS)/2_floorplan.odb $(TOP4_CONFIG) $(TOP4_PORT_CONFIG) flow/vxu_top/place.tcl flow/vxu_top/repair.tcl \
	flow/common/scan_stitch.tcl $(TOP_PORT_HOOKS)

$(TOP4_PORT)/stamps/place: $(TOP4_PORT_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_PLACE_INPUTS))

$(TOP4_PORT_RESULTS)/3_place.odb: $(TOP4_PORT)/stamps/place
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-place

$(TOP4_PORT)/vxu_top4_placed.def: $(TOP4_PORT_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_PORT)/write_def.log)

# Clock tree with the derivative's trunk and register clock balance, then timing repair
TOP4_PORT_CTS_INPUTS = $(TOP4_PORT_RESULTS)/3_place.odb $(TOP4_CONFIG) $(TOP4_PORT_CONFIG) tools/flow.mk flow/vxu_top4/outline.tcl \
	$(TILE_SPARE_VIEWS)/vxu_tile_SS.latency $(TILE_SPARE_VIEWS)/vxu_tile_FF.latency flow/vxu_top4/clock_trunk.tcl \
	flow/vxu_top4_port/cts.tcl flow/vxu_top_respin/issue_delay.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	$(TOP_PORT_HOOKS)

$(TOP4_PORT)/stamps/cts: $(TOP4_PORT_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_CTS_INPUTS))

$(TOP4_PORT_RESULTS)/4_cts.odb: $(TOP4_PORT)/stamps/cts
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-cts

$(TOP4_PORT)/vxu_top4_cts.def: $(TOP4_PORT_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_PORT)/write_cts_def.log)

# Global route and repair on its parasitics
TOP4_PORT_GRT_INPUTS = $(TOP4_PORT_RESULTS)/4_cts.odb $(TOP4_CONFIG) $(TOP4_PORT_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl \
	flow/vxu_top_respin/grt.tcl flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl \
	flow/vxu_top4/grt.tcl flow/vxu_top4/grt_post.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	scripts/timing_correlation.tcl flow/vxu_top_spare/grt_post.tcl

$(TOP4_PORT)/stamps/grt: $(TOP4_PORT_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_GRT_INPUTS))

$(TOP4_PORT_RESULTS)/5_1_grt.odb: $(TOP4_PORT)/stamps/grt
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-grt

$(TOP4_PORT)/vxu_top4_grt.def: $(TOP4_PORT_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_PORT)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP4_PORT_ROUTE_INPUTS = $(TOP4_PORT_RESULTS)/5_1_grt.odb $(TOP4_CONFIG) $(TOP4_PORT_CONFIG)

$(TOP4_PORT)/stamps/route: $(TOP4_PORT_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_ROUTE_INPUTS))

$(TOP4_PORT_RESULTS)/5_route.odb: $(TOP4_PORT)/stamps/route
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-route

# Final database, netlist, DEF and parasitics
TOP4_PORT_FINAL_INPUTS = $(TOP4_PORT_RESULTS)/5_route.odb flow/vxu_top/final.tcl

$(TOP4_PORT)/stamps/final: $(TOP4_PORT_FINAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_FINAL_INPUTS))

$(TOP4_PORT_RESULTS)/6_final.def: $(TOP4_PORT)/stamps/final
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-finish

$(TOP4_PORT_RESULTS)/6_final.odb $(TOP4_PORT_RESULTS)/6_final.spef $(TOP4_PORT_RESULTS)/6_final.v: $(TOP4_PORT_RESULTS)/6_final.def ;

$(TOP4_PORT)/vxu_top4_final.def: $(TOP4_PORT_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP4_PORT)/write_final_def.log)
	cp $(TOP4_PORT_RESULTS)/6_final.v $(TOP4_PORT)/vxu_top4_final.v

$(TOP4_PORT)/vxu_top4.gds: $(TOP4_PORT_RESULTS)/6_final.def $(TILE_SPARE_GDS)
	$(call orfs,$(TOP4_PORT_CONFIG),$(TOP4_PORT)) do-gds
	cp $(TOP4_PORT_RESULTS)/6_final.gds $@

# Supply bumps as sign-off sources, read from the straps of the derivative's floorplan
$(TOP4_PORT)/vxu_top4.sources.toml: $(TOP4_PORT_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP4_PORT)/bumps.log)
	sed -i 's/(make top-sources)/(make top4-sources)/' $@

# Picture of the routed derivative
$(TOP4_PORT)/vxu_top4_routed.png: $(TOP4_PORT)/vxu_top4_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(TOP4_PORT_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP4_PORT)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@


# SIGN-OFF
top4-port-signoff: $(TOP4_PORT)/vxu_top4_final.def $(TOP4_PORT)/vxu_top4.gds $(TOP4_PORT)/stamps/src $(TOP4)/vxu_top4_final.def \
	$(TOP4_PORT)/vxu_top4.sources.toml
	nice signoff run $(TOP4_PORT_SIGNOFF) --out $(BUILD)/signoff/vxu_top4_port

top4-port-early: $(TOP4_PORT)/vxu_top4_placed.def $(TOP4_PORT)/stamps/src
	signoff run $(TOP4_PORT_SIGNOFF) --early $< --out $(TOP4_PORT)/early

top4-port-ci: top4-port-early top4-port-final

# CHECKS
# The project's own checks, as on release 1.6's spare derivative, against the spare tile's sign-off run and views
.PHONY: top4-port-tests top4-port-flat-timing top4-port-slvt-share top4-port-four-state top4-port-two-pass top4-port-scan
.PHONY: top4-port-ir top4-port-hold-cells top4-port-crossings top4-port-correlation top4-port-timing-excerpts
.PHONY: top4-port-checks

top4-port-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	DESIGN=vxu_top4 TOP_RUN=$(BUILD)/signoff/vxu_top4_port TILE_RUN=$(BUILD)/signoff/vxu_tile_spare \
	OUT=$(BUILD)/flat/top4_port THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top4-port-slvt-share: $(TOP4_PORT)/vxu_top4_final.def
	LEFS="$(TOP4_PORT_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top4-port-four-state: $(TOP4_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top4_port.json) BENCH_INCLUDE=$(abspath $(TOP4_PORT_SRC)/tb) BENCH_PLUSARGS=+tiles=4 \
	OUT=$(abspath $(BUILD)/sim/four_state_top4_port) tools/sim/four_state.sh

top4-port-two-pass: $(TOP4_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top4_port.json) BENCH_INCLUDE=$(abspath $(TOP4_PORT_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep $(PORT_TESTS)" OUT=$(abspath $(BUILD)/sim/two_pass_top4_port) tools/sim/two_pass.sh 4

# The register port's directed tests alone at the level's own tile count, each passing or failing on its own
top4-port-tests: $(TOP4_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top4_port.json) BENCH_INCLUDE=$(abspath $(TOP4_PORT_SRC)/tb) BASE_TESTS= \
	EXTRA_TESTS="$(PORT_TESTS)" OUT=$(abspath $(BUILD)/sim/port_tests_top4_port) tools/sim/two_pass.sh 4

top4-port-scan: $(TOP4_PORT)/vxu_top4_final.def $(TILE_SPARE)/vxu_tile_final.def
	TOP_NETLIST=$(abspath $(TOP4_PORT)/vxu_top4_final.v) \
	TOP_LOGS=$(abspath $(TOP4_PORT)/orfs/logs/asap7/vxu_top4/base) \
	TILE_NETLIST=$(abspath $(TILE_SPARE)/vxu_tile_final.v) TILE_LOGS=$(abspath $(TILE_SPARE)/orfs/logs/asap7/vxu_tile/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top4_port) tools/sim/scan_shift.sh vxu_top4

top4-port-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top4_port --tile-run $(BUILD)/signoff/vxu_tile_spare \
	  --limits signoff/vxu_top4.limits.toml --name vxu_top4 --tiles 4 --images $(BUILD)/ir/top4_port

# Hold buffers against the derivative's bound of release 1.5, with release 1.6's count beside them
top4-port-hold-cells: $(TOP4_PORT)/vxu_top4_final.def $(TOP4_SPARE)/vxu_top4_final.def
	python3 scripts/hold_cells.py --netlist $(TOP4_PORT)/vxu_top4_final.v --max 950 --released $(TOP4_SPARE)/vxu_top4_final.v

top4-port-crossings:
	mkdir -p $(BUILD)/crossings/top4_port
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))"; \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))"; \
	for name in SS FF; do \
	  libs=LIBS_$$name; \
	  CROSS_DESIGN=vxu_top4 CROSS_CORNER=$$name CROSS_MIN_PS=0 CROSS_LIBS="$${!libs}" \
	  CROSS_TILE_VIEW=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.lib \
	  CROSS_NETLIST=$(BUILD)/signoff/vxu_top4_port/layout/final.v \
	  CROSS_SPEF=$(BUILD)/signoff/vxu_top4_port/parasitics/$$name.spef CROSS_SDC=constraints/vxu_top_func.sdc \
	  sta -no_splash -no_init -threads 2 -exit scripts/crossing_margin.tcl > $(BUILD)/crossings/top4_port/$$name.log 2>&1; \
	  status=$$?; sed -n '1,5p' $(BUILD)/crossings/top4_port/$$name.log; \
	  grep -E '^(PASS|FAIL) crossings' $(BUILD)/crossings/top4_port/$$name.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

top4-port-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	CORR_DESIGN=vxu_top4 RESULTS=$(TOP4_PORT_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top4_port \
	OUT=$(BUILD)/correlation/top4_port REPAIR=$(TOP4_PORT)/orfs/reports/asap7/vxu_top4/base/5_timing_ends.tsv \
	HOLD_BOUND="$$($(call orfs_value,$(TOP4_PORT_CONFIG),$(TOP4_PORT),HOLD_SLACK_MARGIN))" scripts/timing_correlation.sh

top4-port-timing-excerpts: top4-port-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile_spare --top-run $(BUILD)/signoff/vxu_top4_port \
	  --top-name vxu_top4_port --flat $(BUILD)/flat/top4_port --title "Timing of the four-tile derivative of release 1.7" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_top4_port.rst

top4-port-checks: top4-port-tests top4-port-flat-timing top4-port-slvt-share top4-port-four-state top4-port-two-pass \
	top4-port-scan top4-port-ir top4-port-handoff top4-port-hold-cells top4-port-crossings \
	top4-port-correlation top4-port-equiv top4-port-timing-excerpts top4-port-image top4-port-cells

# Map of the spare clusters
$(TOP4_PORT)/spare_map.png: $(TOP4_PORT)/vxu_top4_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --prefix spare_top_ --macro-size vxu_tile 106.92 53.46 --width 960 --out $@

top4-port-image: $(TOP4_PORT)/spare_map.png
