# EIGHT-TILE TOP OF RELEASE 1.7
# The register port's patch on the release 1.1 RTL copy, built as release 1.6 builds its spare top: the respin's
# outline, tile places and pins, on the spare tile, with spare clusters of its own. The cell stays vxu_top.
TOP_PORT          := $(BUILD)/vxu_top_port
TOP_PORT_CONFIG   := flow/vxu_top_port/config.mk
TOP_PORT_SIGNOFF  ?= signoff/vxu_top_port.toml
TOP_PORT_RESULTS  := $(call orfs_results,$(TOP_PORT),vxu_top)
TOP_PORT_NETLIST  := $(TOP_PORT)/synth/vxu_top.v
TOP_PORT_LEFS      = $(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef
TOP_PORT_HOOKS    := flow/vxu_top_spare/spares.tcl flow/vxu_top_spare/clock_trunk.tcl \
	flow/common/spare_cells.tcl \
	flow/common/spare_sites.py flow/common/spare_fix.tcl
TOP_PORT_SRC      := $(TOP_PORT)/src
PORT_RTL_PATCH    := eco/vxu_top_port_rtl.patch
PORT_TB_PATCH     := eco/vxu_top_port_tb.patch
PORT_TB_TESTS     := tb/vxu_tb_port.svh
PORT_TESTS        := port_clear port_core_reset port_axi_reset
TOP_PORT_RTL       = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top_port.json 2>/dev/null)

.PHONY: top-port-src top-port-synth top-port-floorplan top-port-place top-port-cts top-port-grt top-port-route
.PHONY: top-port-final top-port-gds top-port-image top-port-sources top-port-signoff top-port-early top-port-ci

top-port-src: $(TOP_PORT)/stamps/src
top-port-synth: $(TOP_PORT_NETLIST)
top-port-floorplan: $(TOP_PORT_RESULTS)/2_floorplan.odb
top-port-place: $(TOP_PORT)/vxu_top_placed.def
top-port-cts: $(TOP_PORT)/vxu_top_cts.def
top-port-grt: $(TOP_PORT)/vxu_top_grt.def
top-port-route: $(TOP_PORT_RESULTS)/5_route.odb
top-port-final: $(TOP_PORT)/vxu_top_final.def
top-port-gds: $(TOP_PORT)/vxu_top.gds
top-port-image: $(TOP_PORT)/vxu_top_routed.png
top-port-sources: $(TOP_PORT)/vxu_top.sources.toml

# Sources: the ECO's patched copy with the respin's bench patch (the injection sweep), then the register port's RTL
# and bench patches and the port's directed tests
TOP_PORT_SRC_INPUTS = $(TOP_ECO_SRC_INPUTS) $(RESPIN_TB_PATCH) $(PORT_RTL_PATCH) $(PORT_TB_PATCH) $(PORT_TB_TESTS)

$(TOP_PORT)/stamps/src.inputs: $(TOP_PORT_SRC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_SRC_INPUTS))

$(TOP_PORT)/stamps/src: $(TOP_PORT)/stamps/src.inputs $(TOP_ECO)/stamps/src
	rm -rf $(TOP_PORT_SRC)
	mkdir -p $(TOP_PORT)
	cp -r $(TOP_ECO_SRC) $(TOP_PORT_SRC)
	for patch in $(RESPIN_TB_PATCH) $(PORT_RTL_PATCH) $(PORT_TB_PATCH); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(TOP_PORT_SRC) < $$patch || exit 1; \
	done
	cp $(PORT_TB_TESTS) $(TOP_PORT_SRC)/tb
	touch $@

$(TOP_PORT_RTL): $(TOP_PORT)/stamps/src ;

# Synthesis as the ECO's: the same script, settings and tile view, on the patched copy
TOP_PORT_SYNTH_INPUTS = $(TOP_PORT_RTL) $(TILE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc \
	$(TOP_CONFIG)

$(TOP_PORT)/stamps/synth: $(TOP_PORT_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_SYNTH_INPUTS))

$(TOP_PORT_NETLIST): $(TOP_PORT)/stamps/synth
	$(call synthesize,$(TOP_CONFIG),$(TOP_PORT),vxu_top,$(TOP_PORT_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: tiles, pins, bands, scan flops and power grid, as released
TOP_PORT_FLOORPLAN_INPUTS = $(TOP_PORT_NETLIST) $(TILE_SPARE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc \
	constraints/vxu_top4_flow.sdc $(TOP_CONFIG) $(TOP_BACKEND) $(RESPIN_CONFIG) $(TOP_PORT_CONFIG) $(TOP_SPARE_CONFIG) \
	flow/vxu_top/outline.tcl flow/vxu_top/macros.tcl flow/vxu_top/regions.tcl flow/vxu_top/pins.tcl \
	flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl flow/common/scan_swap.tcl

$(TOP_PORT)/stamps/floorplan: $(TOP_PORT_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_FLOORPLAN_INPUTS))

$(TOP_PORT_RESULTS)/2_floorplan.odb: $(TOP_PORT)/stamps/floorplan
	mkdir -p $(TOP_PORT_RESULTS)
	cp $(TOP_PORT_NETLIST) $(TOP_PORT_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top4_flow.sdc $(TOP_PORT_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-1_synth do-floorplan

# Placement, scan stitching and the spare clusters
TOP_PORT_PLACE_INPUTS = $(TOP_PORT_RESULTS)/2_floorplan.odb $(TOP_PORT_CONFIG) $(TOP_SPARE_CONFIG) flow/vxu_top/place.tcl \
	flow/vxu_top/repair.tcl flow/common/scan_stitch.tcl $(TOP_PORT_HOOKS)

$(TOP_PORT)/stamps/place: $(TOP_PORT_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_PLACE_INPUTS))

$(TOP_PORT_RESULTS)/3_place.odb: $(TOP_PORT)/stamps/place
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-place

$(TOP_PORT)/vxu_top_placed.def: $(TOP_PORT_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_PORT)/write_def.log)

# Clock tree: the respin's trunk and balance, then repair
TOP_PORT_CTS_INPUTS = $(TOP_PORT_RESULTS)/3_place.odb $(TOP_PORT_CONFIG) $(TOP_SPARE_CONFIG) tools/flow.mk flow/vxu_top/outline.tcl \
	$(TILE_SPARE_VIEWS)/vxu_tile_SS.latency $(TILE_SPARE_VIEWS)/vxu_tile_FF.latency flow/vxu_top/clock_trunk.tcl \
	flow/vxu_top_respin/clock_trunk.tcl flow/vxu_top_port/cts.tcl flow/vxu_top_respin/issue_delay.tcl \
	constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc $(TOP_PORT_HOOKS)

$(TOP_PORT)/stamps/cts: $(TOP_PORT_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_CTS_INPUTS))

$(TOP_PORT_RESULTS)/4_cts.odb: $(TOP_PORT)/stamps/cts
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-cts

$(TOP_PORT)/vxu_top_cts.def: $(TOP_PORT_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_PORT)/write_cts_def.log)

# Global route and repair on its parasitics, with the port budgets read again there
TOP_PORT_GRT_INPUTS = $(TOP_PORT_RESULTS)/4_cts.odb $(TOP_PORT_CONFIG) $(TOP_SPARE_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl \
	flow/vxu_top_respin/grt.tcl flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl \
	flow/vxu_top4/grt.tcl flow/vxu_top4/grt_post.tcl constraints/vxu_top_flow.sdc constraints/vxu_top4_flow.sdc \
	scripts/timing_correlation.tcl flow/vxu_top_spare/grt_post.tcl

$(TOP_PORT)/stamps/grt: $(TOP_PORT_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_GRT_INPUTS))

$(TOP_PORT_RESULTS)/5_1_grt.odb: $(TOP_PORT)/stamps/grt
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-grt

$(TOP_PORT)/vxu_top_grt.def: $(TOP_PORT_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_PORT)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP_PORT_ROUTE_INPUTS = $(TOP_PORT_RESULTS)/5_1_grt.odb $(TOP_PORT_CONFIG) $(TOP_SPARE_CONFIG)

$(TOP_PORT)/stamps/route: $(TOP_PORT_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_ROUTE_INPUTS))

$(TOP_PORT_RESULTS)/5_route.odb: $(TOP_PORT)/stamps/route
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-route

# Final database, netlist, DEF and parasitics
TOP_PORT_FINAL_INPUTS = $(TOP_PORT_RESULTS)/5_route.odb flow/vxu_top/final.tcl

$(TOP_PORT)/stamps/final: $(TOP_PORT_FINAL_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_FINAL_INPUTS))

$(TOP_PORT_RESULTS)/6_final.def: $(TOP_PORT)/stamps/final
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-finish

$(TOP_PORT_RESULTS)/6_final.odb $(TOP_PORT_RESULTS)/6_final.spef $(TOP_PORT_RESULTS)/6_final.v: \
	$(TOP_PORT_RESULTS)/6_final.def ;

$(TOP_PORT)/vxu_top_final.def: $(TOP_PORT_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_PORT)/write_final_def.log)
	cp $(TOP_PORT_RESULTS)/6_final.v $(TOP_PORT)/vxu_top_final.v

$(TOP_PORT)/vxu_top.gds: $(TOP_PORT_RESULTS)/6_final.def $(TILE_SPARE_GDS)
	$(call orfs,$(TOP_PORT_CONFIG),$(TOP_PORT)) do-gds
	cp $(TOP_PORT_RESULTS)/6_final.gds $@

# Supply bumps as sign-off sources, read from the straps of the floorplan
$(TOP_PORT)/vxu_top.sources.toml: $(TOP_PORT_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP_PORT)/bumps.log)

# Picture of the routed top
$(TOP_PORT)/vxu_top_routed.png: $(TOP_PORT)/vxu_top_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(TOP_PORT_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP_PORT)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# SIGN-OFF
# The bench and its extra runs come from the level's own patched copy (make top-port-src).
top-port-signoff: $(TOP_PORT)/vxu_top_final.def $(TOP_PORT)/vxu_top.gds $(TOP_PORT)/vxu_top.sources.toml \
	$(TOP_PORT)/stamps/src $(RESPIN)/vxu_top_final.def
	nice signoff run $(TOP_PORT_SIGNOFF) --out $(BUILD)/signoff/vxu_top_port

top-port-early: $(TOP_PORT)/vxu_top_placed.def $(TOP_PORT)/stamps/src
	signoff run $(TOP_PORT_SIGNOFF) --early $< --out $(TOP_PORT)/early

top-port-ci: top-port-early top-port-final

# CHECKS
# The project's own checks, as on release 1.6's spare top, against the spare tile's sign-off run and views
.PHONY: top-port-tests top-port-flat-timing top-port-slvt-share top-port-four-state top-port-two-pass top-port-scan top-port-ir
.PHONY: top-port-hold-cells top-port-crossings top-port-correlation top-port-timing-excerpts top-port-checks

top-port-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	TOP_RUN=$(BUILD)/signoff/vxu_top_port TILE_RUN=$(BUILD)/signoff/vxu_tile_spare OUT=$(BUILD)/flat/top_port \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top-port-slvt-share: $(TOP_PORT)/vxu_top_final.def
	LEFS="$(TOP_PORT_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top-port-four-state: $(TOP_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top_port.json) BENCH_INCLUDE=$(abspath $(TOP_PORT_SRC)/tb) \
	OUT=$(abspath $(BUILD)/sim/four_state_top_port) tools/sim/four_state.sh

top-port-two-pass: $(TOP_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top_port.json) BENCH_INCLUDE=$(abspath $(TOP_PORT_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep $(PORT_TESTS)" OUT=$(abspath $(BUILD)/sim/two_pass_top_port) tools/sim/two_pass.sh

# The register port's directed tests alone at the level's own tile count, each passing or failing on its own
top-port-tests: $(TOP_PORT)/stamps/src
	DESIGN=$(abspath designs/vxu_top_port.json) BENCH_INCLUDE=$(abspath $(TOP_PORT_SRC)/tb) BASE_TESTS= \
	EXTRA_TESTS="$(PORT_TESTS)" OUT=$(abspath $(BUILD)/sim/port_tests_top_port) tools/sim/two_pass.sh 8

top-port-scan: $(TOP_PORT)/vxu_top_final.def $(TILE_SPARE)/vxu_tile_final.def
	TOP_NETLIST=$(abspath $(TOP_PORT)/vxu_top_final.v) TOP_LOGS=$(abspath $(TOP_PORT)/orfs/logs/asap7/vxu_top/base) \
	TILE_NETLIST=$(abspath $(TILE_SPARE)/vxu_tile_final.v) TILE_LOGS=$(abspath $(TILE_SPARE)/orfs/logs/asap7/vxu_tile/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top_port) tools/sim/scan_shift.sh vxu_top

top-port-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top_port --tile-run $(BUILD)/signoff/vxu_tile_spare \
	  --limits signoff/vxu_top.limits.toml --name vxu_top --images $(BUILD)/ir/top_port

# Hold buffers against the respin's bound, with release 1.6's count beside them
top-port-hold-cells: $(TOP_PORT)/vxu_top_final.def $(TOP_SPARE)/vxu_top_final.def
	python3 scripts/hold_cells.py --netlist $(TOP_PORT)/vxu_top_final.v --max 2900 --released $(TOP_SPARE)/vxu_top_final.v

# Margins on the crossings between the register domain and the core, both directions, hold and setup, at SS and FF
top-port-crossings:
	mkdir -p $(BUILD)/crossings/top_port
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))"; \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))"; \
	for name in SS FF; do \
	  libs=LIBS_$$name; \
	  CROSS_DESIGN=vxu_top CROSS_CORNER=$$name CROSS_MIN_PS=0 CROSS_LIBS="$${!libs}" \
	  CROSS_TILE_VIEW=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.lib \
	  CROSS_NETLIST=$(BUILD)/signoff/vxu_top_port/layout/final.v \
	  CROSS_SPEF=$(BUILD)/signoff/vxu_top_port/parasitics/$$name.spef CROSS_SDC=constraints/vxu_top_func.sdc \
	  sta -no_splash -no_init -threads 2 -exit scripts/crossing_margin.tcl > $(BUILD)/crossings/top_port/$$name.log 2>&1; \
	  status=$$?; sed -n '1,5p' $(BUILD)/crossings/top_port/$$name.log; \
	  grep -E '^(PASS|FAIL) crossings' $(BUILD)/crossings/top_port/$$name.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The router's reading after repair and on the final layout beside sign-off's, as for the derivative
top-port-correlation:
	PNR=$(PNR) LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	RESULTS=$(TOP_PORT_RESULTS) SIGNOFF_RUN=$(BUILD)/signoff/vxu_top_port OUT=$(BUILD)/correlation/top_port \
	REPAIR=$(TOP_PORT)/orfs/reports/asap7/vxu_top/base/5_timing_ends.tsv \
	HOLD_BOUND="$$($(call orfs_value,$(TOP_PORT_CONFIG),$(TOP_PORT),HOLD_SLACK_MARGIN))" scripts/timing_correlation.sh

top-port-timing-excerpts: top-port-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile_spare --top-run $(BUILD)/signoff/vxu_top_port \
	  --top-name vxu_top_port --flat $(BUILD)/flat/top_port --title "Timing of the eight-tile top of release 1.7" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_top_port.rst

top-port-checks: top-port-tests top-port-flat-timing top-port-slvt-share top-port-four-state top-port-two-pass top-port-scan \
	top-port-ir top-port-handoff top-port-hold-cells top-port-crossings top-port-correlation top-port-equiv \
	top-port-timing-excerpts top-port-image top-port-cells

# Map of the spare clusters
$(TOP_PORT)/spare_map.png: $(TOP_PORT)/vxu_top_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --prefix spare_top_ --macro-size vxu_tile 106.92 53.46 --width 960 --out $@

top-port-image: $(TOP_PORT)/spare_map.png

# PORT TESTS ON THE RELEASED RTL
# The register port's directed tests, with the level's bench, on the release 1.6 RTL (the ECO's copy without the
# port's RTL patch). Each of them must fail there.
PORT_PROBE := $(BUILD)/port_probe

.PHONY: port-tests-probe
port-tests-probe: $(TOP_PORT)/stamps/src $(TOP_ECO)/stamps/src
	rm -rf $(PORT_PROBE)
	mkdir -p $(PORT_PROBE)/designs
	cp -r $(TOP_PORT_SRC) $(PORT_PROBE)/src
	rm -rf $(PORT_PROBE)/src/rtl
	cp -r $(TOP_ECO_SRC)/rtl $(PORT_PROBE)/src/rtl
	sed -e 's#"build/vxu_top_port/src/#"src/#' -e '/vxu_latch.sv/d' designs/vxu_top_port.json \
	  > $(PORT_PROBE)/designs/vxu_top_released_rtl.json
	DESIGN=$(abspath $(PORT_PROBE)/designs/vxu_top_released_rtl.json) BENCH_INCLUDE=$(abspath $(PORT_PROBE)/src/tb) \
	  BASE_TESTS= EXTRA_TESTS="$(PORT_TESTS)" OUT=$(abspath $(PORT_PROBE)/sim) tools/sim/two_pass.sh 8 \
	  | tee $(PORT_PROBE)/runs.txt || true
	grep -q '^0 passed, 3 failed$$' $(PORT_PROBE)/runs.txt || { echo "FAIL port tests probe: a test passed on the released RTL"; exit 1; }
	for test in $(PORT_TESTS); do \
	  grep -q '^ERROR cycle' $(PORT_PROBE)/sim/tiles8_$$test.log || { echo "FAIL port tests probe: $$test failed without a bench error"; exit 1; }; \
	done
	echo "PASS port tests probe: every port test fails on the release 1.6 RTL" | tee $(PORT_PROBE)/verdict.txt
