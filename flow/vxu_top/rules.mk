TOP          := $(BUILD)/vxu_top
TOP_CONFIG   := flow/vxu_top/config.mk
TOP_SIGNOFF  ?= signoff/vxu_top.toml
TOP_RESULTS  := $(call orfs_results,$(TOP),vxu_top)
TOP_KEEP     :=
TOP_EFFORT   := high

# The tiles are black boxes here, read from their Liberty views, so only the top's own modules are synthesized.
TOP_RTL      := rtl/vxu_pkg.sv rtl/vxu_clock_gate.sv $(sort $(wildcard rtl/vxu_top*.sv))
TILE_VIEWS   ?= $(TILE)/views
export TILE_VIEWS

.PHONY: top-synth top-floorplan top-place top-early top-sources top-ci
.PHONY: top-cts top-grt top-route top-final top-gds top-image top-signoff

top-synth: $(TOP)/synth/vxu_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/vxu_top_placed.def
top-sources: $(TOP)/vxu_top.sources.toml
top-cts: $(TOP)/vxu_top_cts.def
top-grt: $(TOP)/vxu_top_grt.def
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP)/vxu_top_final.def
top-gds: $(TOP)/vxu_top.gds
top-image: $(TOP)/vxu_top_routed.png $(TOP)/vxu_top_clock.png

$(TILE)/views/vxu_tile_SS.lib $(TILE)/views/vxu_tile_FF.lib $(TILE)/views/vxu_tile_SS.latency $(TILE)/views/vxu_tile_FF.latency: $(TILE)/views/vxu_tile.lef ;

# Synthesis
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TILE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc $(TOP_CONFIG)

$(TOP)/stamps/synth: $(TOP_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SYNTH_INPUTS))

$(TOP)/synth/vxu_top.v: $(TOP)/stamps/synth
	$(call synthesize,$(TOP_CONFIG),$(TOP),vxu_top,$(TOP_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: tiles, pins, bands, scan flops and power grid
TOP_FLOORPLAN_INPUTS = $(TOP)/synth/vxu_top.v $(TILE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc $(TOP_CONFIG) \
	flow/vxu_top/outline.tcl flow/vxu_top/macros.tcl flow/vxu_top/regions.tcl flow/vxu_top/pins.tcl \
	flow/vxu_top/floorplan.tcl flow/vxu_top/pdn.tcl flow/common/scan_swap.tcl

$(TOP)/stamps/floorplan: $(TOP_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/vxu_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/vxu_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_CONFIG),$(TOP)) do-1_synth do-floorplan

# Placement and scan stitching
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/vxu_top/place.tcl flow/vxu_top/repair.tcl \
	flow/common/scan_stitch.tcl

$(TOP)/stamps/place: $(TOP_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_place.odb: $(TOP)/stamps/place
	$(call orfs,$(TOP_CONFIG),$(TOP)) do-place

$(TOP)/vxu_top_placed.def: $(TOP_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP)/write_def.log)

# Clock tree, then timing repair at both corners against port budgets that follow the tree
TOP_BACKEND := flow/vxu_top/backend.mk
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_BACKEND) flow/vxu_top/outline.tcl \
	$(TILE_VIEWS)/vxu_tile_SS.latency $(TILE_VIEWS)/vxu_tile_FF.latency \
	flow/vxu_top/clock_trunk.tcl flow/vxu_top/cts.tcl constraints/vxu_top_flow.sdc

$(TOP)/stamps/cts: $(TOP_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_RESULTS)/4_cts.odb: $(TOP)/stamps/cts
	$(call orfs,$(TOP_BACKEND),$(TOP)) do-cts

$(TOP)/vxu_top_cts.def: $(TOP_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP)/write_cts_def.log)

# Global route and repair on its parasitics
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_BACKEND) flow/vxu_top/grt.tcl

$(TOP)/stamps/grt: $(TOP_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_GRT_INPUTS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call orfs,$(TOP_BACKEND),$(TOP)) do-grt

$(TOP)/vxu_top_grt.def: $(TOP_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP)/write_grt_def.log)

# Detailed route, antennas and filler cells
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) $(TOP_BACKEND)

$(TOP)/stamps/route: $(TOP_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP)/stamps/route
	$(call orfs,$(TOP_BACKEND),$(TOP)) do-route

# Final database, netlist, DEF and parasitics
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb flow/vxu_top/final.tcl
	$(call orfs,$(TOP_BACKEND),$(TOP)) do-finish

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.def ;

# The flow's own final DEF leaves out routing blockages, so the hand-off DEF is written again from the database.
$(TOP)/vxu_top_final.def: $(TOP_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP)/write_final_def.log)
	cp $(TOP_RESULTS)/6_final.v $(TOP)/vxu_top_final.v

# GDS, with the eight tiles' own GDS merged in by KLayout
TILE_GDS ?= $(TILE)/vxu_tile.gds
export TILE_GDS

$(TOP)/vxu_top.gds: $(TOP_RESULTS)/6_final.def $(TILE_GDS)
	$(call orfs,$(TOP_BACKEND),$(TOP)) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

# Picture of the routed top, with OpenROAD, cut to 64 colours
$(TOP)/vxu_top_routed.png: $(TOP)/vxu_top_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl > $(TOP)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# The clock tree alone, with signal and supply wires left out
$(TOP)/vxu_top_clock.png: $(TOP)/vxu_top_final.def flow/common/layout_image.tcl
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/common/layout_image.tcl > $(TOP)/clock_image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# Whole sign-off run, one at a time on this machine
top-signoff: $(TOP)/vxu_top_final.def $(TOP)/vxu_top.gds
	nice signoff run $(TOP_SIGNOFF) --out $(BUILD)/signoff/vxu_top

# Supply bumps as sign-off sources, read from the straps of the floorplan
$(TOP)/vxu_top.sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP)/bumps.log)

# Checks on the placed top
top-early: $(TOP)/vxu_top_placed.def
	signoff run $(TOP_SIGNOFF) --early $< --out $(TOP)/early

top-ci: top-early top-final

CI_TARGETS += top-ci
