# RESPIN OF THE TOP
# Release 1.2 builds the top again from the release 1.1 RTL (the ECO's patched copy and its synthesized netlist), in
# the released outline and with the released pins, with its own clock and repair steps.
RESPIN          := $(BUILD)/vxu_top_respin
RESPIN_CONFIG   := flow/vxu_top_respin/config.mk
RESPIN_SIGNOFF  ?= signoff/vxu_top_respin.toml
RESPIN_RESULTS  := $(call orfs_results,$(RESPIN),vxu_top)
RESPIN_NETLIST  := $(RESPIN)/synth/vxu_top.v

.PHONY: respin-synth respin-floorplan respin-place respin-cts respin-grt respin-route respin-final respin-gds respin-image
.PHONY: respin-signoff respin-early respin-ci

respin-synth: $(RESPIN_NETLIST)
respin-floorplan: $(RESPIN_RESULTS)/2_floorplan.odb
respin-place: $(RESPIN)/vxu_top_placed.def
respin-cts: $(RESPIN)/vxu_top_cts.def
respin-grt: $(RESPIN)/vxu_top_grt.def
respin-route: $(RESPIN_RESULTS)/5_route.odb
respin-final: $(RESPIN)/vxu_top_final.def
respin-gds: $(RESPIN)/vxu_top.gds
respin-image: $(RESPIN)/vxu_top_routed.png

# Synthesis: the ECO's netlist of the patched RTL, with its log and stages
$(RESPIN)/stamps/synth: $(TOP_ECO)/synth/vxu_top.v FORCE
	@$(call content_stamp,$@,$(TOP_ECO)/synth/vxu_top.v)

$(RESPIN_NETLIST): $(RESPIN)/stamps/synth
	rm -rf $(RESPIN)/synth
	cp -r $(TOP_ECO)/synth $(RESPIN)/synth

# Floorplan: tiles, pins, bands, scan flops and power grid, as released
RESPIN_FLOORPLAN_INPUTS = $(RESPIN_NETLIST) $(TILE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc $(TOP_CONFIG) \
	$(TOP_BACKEND) $(RESPIN_CONFIG) flow/vxu_top/outline.tcl flow/vxu_top/macros.tcl flow/vxu_top/regions.tcl \
	flow/vxu_top/pins.tcl flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl flow/common/scan_swap.tcl

$(RESPIN)/stamps/floorplan: $(RESPIN_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(RESPIN_FLOORPLAN_INPUTS))

$(RESPIN_RESULTS)/2_floorplan.odb: $(RESPIN)/stamps/floorplan
	mkdir -p $(RESPIN_RESULTS)
	cp $(RESPIN_NETLIST) $(RESPIN_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top_flow.sdc $(RESPIN_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-1_synth do-floorplan

# Placement and scan stitching
RESPIN_PLACE_INPUTS = $(RESPIN_RESULTS)/2_floorplan.odb $(RESPIN_CONFIG) flow/vxu_top/place.tcl \
	flow/vxu_top/repair.tcl flow/common/scan_stitch.tcl

$(RESPIN)/stamps/place: $(RESPIN_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(RESPIN_PLACE_INPUTS))

$(RESPIN_RESULTS)/3_place.odb: $(RESPIN)/stamps/place
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-place

$(RESPIN)/vxu_top_placed.def: $(RESPIN_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(RESPIN)/write_def.log)

# Clock tree with the respin's clock plan, then timing repair
RESPIN_CTS_INPUTS = $(RESPIN_RESULTS)/3_place.odb $(RESPIN_CONFIG) tools/flow.mk flow/vxu_top/outline.tcl \
	$(TILE_VIEWS)/vxu_tile_SS.latency $(TILE_VIEWS)/vxu_tile_FF.latency \
	flow/vxu_top/clock_trunk.tcl flow/vxu_top_respin/clock_trunk.tcl flow/vxu_top_respin/cts.tcl flow/vxu_top_respin/issue_delay.tcl constraints/vxu_top_flow.sdc

$(RESPIN)/stamps/cts: $(RESPIN_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(RESPIN_CTS_INPUTS))

$(RESPIN_RESULTS)/4_cts.odb: $(RESPIN)/stamps/cts
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-cts

$(RESPIN)/vxu_top_cts.def: $(RESPIN_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(RESPIN)/write_cts_def.log)

# Global route and repair on its parasitics
RESPIN_GRT_INPUTS = $(RESPIN_RESULTS)/4_cts.odb $(RESPIN_CONFIG) tools/flow.mk flow/vxu_top/grt.tcl flow/vxu_top_respin/grt.tcl \
	flow/vxu_top_respin/issue_delay.tcl flow/vxu_top_respin/grt_post.tcl

$(RESPIN)/stamps/grt: $(RESPIN_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(RESPIN_GRT_INPUTS))

$(RESPIN_RESULTS)/5_1_grt.odb: $(RESPIN)/stamps/grt
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-grt

$(RESPIN)/vxu_top_grt.def: $(RESPIN_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(RESPIN)/write_grt_def.log)

# Detailed route, antennas and filler cells
RESPIN_ROUTE_INPUTS = $(RESPIN_RESULTS)/5_1_grt.odb $(RESPIN_CONFIG)

$(RESPIN)/stamps/route: $(RESPIN_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(RESPIN_ROUTE_INPUTS))

$(RESPIN_RESULTS)/5_route.odb: $(RESPIN)/stamps/route
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-route

# Final database, netlist, DEF and parasitics
$(RESPIN_RESULTS)/6_final.def: $(RESPIN_RESULTS)/5_route.odb flow/vxu_top/final.tcl
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-finish

$(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.spef $(RESPIN_RESULTS)/6_final.v: $(RESPIN_RESULTS)/6_final.def ;

$(RESPIN)/vxu_top_final.def: $(RESPIN_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(RESPIN)/write_final_def.log)
	cp $(RESPIN_RESULTS)/6_final.v $(RESPIN)/vxu_top_final.v

$(RESPIN)/vxu_top.gds: $(RESPIN_RESULTS)/6_final.def $(TILE_GDS)
	$(call orfs,$(RESPIN_CONFIG),$(RESPIN)) do-gds
	cp $(RESPIN_RESULTS)/6_final.gds $@

# Picture of the routed respin
$(RESPIN)/vxu_top_routed.png: $(RESPIN)/vxu_top_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(RESPIN)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# BENCH OF THE RESPIN
# The respin's extra bench adds the injection sweep to a copy of the ECO's bench by a patch of its own, so that the
# released bench files stay as they are. The simulator's two-pass runs read their file list from a design file, so
# the copy holds one that names its own bench beside the ECO's RTL and model.
RESPIN_SRC      := $(RESPIN)/src
RESPIN_TB_PATCH := eco/vxu_top_respin_tb.patch

.PHONY: respin-src
respin-src: $(RESPIN)/stamps/src

$(RESPIN)/stamps/src.inputs: $(TOP_ECO_SRC_INPUTS) $(RESPIN_TB_PATCH) designs/vxu_top_respin.json FORCE
	@$(call content_stamp,$@,$(TOP_ECO_SRC_INPUTS) $(RESPIN_TB_PATCH) designs/vxu_top_respin.json)

$(RESPIN)/stamps/src: $(RESPIN)/stamps/src.inputs $(TOP_ECO)/stamps/src
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)/designs
	cp -r $(TOP_ECO_SRC)/tb $(RESPIN_SRC)/tb
	patch -p1 -s -d $(RESPIN_SRC) < $(RESPIN_TB_PATCH)
	sed -e 's#"build/vxu_top_eco/src/tb/#"tb/#' -e 's#"build/#"../../#' designs/vxu_top_respin.json \
	  > $(RESPIN_SRC)/designs/vxu_top_respin.json
	touch $@

# SIGN-OFF OF THE RESPIN
respin-signoff: $(RESPIN)/vxu_top_final.def $(RESPIN)/vxu_top.gds $(TOP_ECO)/stamps/src $(RESPIN)/stamps/src
	nice signoff run $(RESPIN_SIGNOFF) --out $(BUILD)/signoff/vxu_top_respin

respin-early: $(RESPIN)/vxu_top_placed.def $(TOP_ECO)/stamps/src $(RESPIN)/stamps/src
	signoff run $(RESPIN_SIGNOFF) --early $< --out $(RESPIN)/early

respin-ci: respin-early respin-final

# CHECKS OF THE RESPIN
# The project's own checks, as on the released top and the ECO
.PHONY: respin-flat-timing respin-slvt-share respin-four-state respin-two-pass respin-scan respin-ir respin-handoff
.PHONY: respin-hold-cells respin-timing-excerpts respin-checks

respin-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	TOP_RUN=$(BUILD)/signoff/vxu_top_respin TILE_RUN=$(BUILD)/signoff/vxu_tile OUT=$(BUILD)/flat/respin \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

respin-slvt-share: $(RESPIN)/vxu_top_final.def
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

respin-four-state: $(TOP_ECO)/stamps/src
	DESIGN=$(abspath designs/vxu_top_respin.json) BENCH_INCLUDE=$(abspath $(TOP_ECO_SRC)/tb) \
	OUT=$(abspath $(BUILD)/sim/four_state_respin) tools/sim/four_state.sh

respin-two-pass: $(RESPIN)/stamps/src
	DESIGN=$(abspath $(RESPIN_SRC)/designs/vxu_top_respin.json) BENCH_INCLUDE=$(abspath $(RESPIN_SRC)/tb) \
	EXTRA_TESTS="cancelled_arm inject_sweep" OUT=$(abspath $(BUILD)/sim/two_pass_respin) tools/sim/two_pass.sh

respin-scan: $(RESPIN)/vxu_top_final.def
	TOP_NETLIST=$(abspath $(RESPIN)/vxu_top_final.v) TOP_LOGS=$(abspath $(RESPIN)/orfs/logs/asap7/vxu_top/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top_respin) tools/sim/scan_shift.sh vxu_top

respin-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top_respin --tile-run $(BUILD)/signoff/vxu_tile \
	  --limits signoff/vxu_top.limits.toml --name vxu_top --images $(BUILD)/ir/respin

respin-handoff: $(RESPIN)/vxu_top_final.def $(RESPIN)/vxu_top.gds
	$(MAKE) --no-print-directory top-handoff TOP_HANDOFF_DATABASE=$(RESPIN_RESULTS)/6_final.odb \
	  TOP_HANDOFF_NETLIST=$(RESPIN_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(RESPIN)/vxu_top.gds \
	  TOP_HANDOFF=$(HANDOFF)/vxu_top_respin

# Hold buffers of the respin against the plan's target, with the released top's count beside them
respin-hold-cells: $(RESPIN)/vxu_top_final.def
	python3 scripts/hold_cells.py --netlist $(RESPIN)/vxu_top_final.v --max 2900 --released $(TOP)/vxu_top_final.v

respin-timing-excerpts: respin-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile --top-run $(BUILD)/signoff/vxu_top_respin \
	  --top-name vxu_top_respin --flat $(BUILD)/flat/respin --title "Timing of the respin's release run" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_respin.rst

respin-checks: respin-flat-timing respin-slvt-share respin-four-state respin-two-pass respin-scan respin-ir \
	respin-handoff respin-hold-cells respin-equiv respin-timing-excerpts respin-image
