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

top-synth: $(TOP)/synth/vxu_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/vxu_top_placed.def
top-sources: $(TOP)/power_sources.toml

$(TILE)/views/vxu_tile_SS.lib $(TILE)/views/vxu_tile_FF.lib: $(TILE)/views/vxu_tile.lef ;

# Synthesis
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TILE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc $(TOP_CONFIG)

$(TOP)/stamps/synth: $(TOP_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SYNTH_INPUTS))

$(TOP)/synth/vxu_top.v: $(TOP)/stamps/synth
	$(call synthesize,$(TOP_CONFIG),$(TOP),vxu_top,$(TOP_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Floorplan: tiles, pins, bands, scan flops and power grid
TOP_FLOORPLAN_INPUTS = $(TOP)/synth/vxu_top.v $(TILE_VIEWS)/vxu_tile.lef constraints/vxu_top_flow.sdc $(TOP_CONFIG) \
	flow/vxu_top/outline.tcl flow/vxu_top/macros.tcl flow/vxu_top/east_band.tcl flow/vxu_top/pins.tcl \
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

# Supply bumps as sign-off sources, read from the straps of the floorplan
$(TOP)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/vxu_top/bumps.tcl
	DATABASE=$< SOURCES=$@ $(call pnr_script,flow/vxu_top/bumps.tcl,$(TOP)/bumps.log)

# Checks on the placed top
top-early: $(TOP)/vxu_top_placed.def
	signoff run $(TOP_SIGNOFF) --early $< --out $(TOP)/early

top-ci: top-early

CI_TARGETS += top-ci
