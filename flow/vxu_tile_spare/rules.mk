# TILE WITH SPARE CELLS
# Release 1.6 builds the tile again from its released RTL and flow, with clusters of spare cells placed once the
# placement is legal, and fixed there. The cell stays vxu_tile.
TILE_SPARE          := $(BUILD)/vxu_tile_spare
TILE_SPARE_CONFIG   := flow/vxu_tile_spare/config.mk
TILE_SPARE_BACKEND  := flow/vxu_tile_spare/backend.mk
TILE_SPARE_SIGNOFF  ?= signoff/vxu_tile_spare.toml
TILE_SPARE_RESULTS  := $(call orfs_results,$(TILE_SPARE),vxu_tile)
TILE_SPARE_VIEWS    := $(TILE_SPARE)/views
TILE_SPARE_GDS      := $(TILE_SPARE)/vxu_tile.gds

.PHONY: tile-spare-synth tile-spare-floorplan tile-spare-place tile-spare-cts tile-spare-grt tile-spare-route
.PHONY: tile-spare-final tile-spare-gds tile-spare-views tile-spare-image tile-spare-signoff tile-spare-check
.PHONY: tile-spare-early tile-spare-ci

tile-spare-synth: $(TILE_SPARE)/synth/vxu_tile.v
tile-spare-floorplan: $(TILE_SPARE_RESULTS)/2_floorplan.odb
tile-spare-place: $(TILE_SPARE)/vxu_tile_placed.def
tile-spare-cts: $(TILE_SPARE)/vxu_tile_cts.def
tile-spare-grt: $(TILE_SPARE)/vxu_tile_grt.def
tile-spare-route: $(TILE_SPARE_RESULTS)/5_route.odb
tile-spare-final: $(TILE_SPARE)/vxu_tile_final.def
tile-spare-gds: $(TILE_SPARE_GDS)
tile-spare-views: $(TILE_SPARE_VIEWS)/vxu_tile.lef
tile-spare-image: $(TILE_SPARE)/vxu_tile_clock.png

# Synthesis, as released
TILE_SPARE_SYNTH_INPUTS = $(TILE_DESIGN) $(TILE_RTL) tools/synth.tcl constraints/vxu_tile_flow.sdc $(TILE_CONFIG)

$(TILE_SPARE)/stamps/synth: $(TILE_SPARE_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_SYNTH_INPUTS),$(TILE_KEEP) $(TILE_EFFORT))

$(TILE_SPARE)/synth/vxu_tile.v: $(TILE_SPARE)/stamps/synth
	$(call synthesize,$(TILE_CONFIG),$(TILE_SPARE),vxu_tile,$(TILE_RTL),constraints/vxu_tile_flow.sdc,$(TILE_KEEP),$(TILE_EFFORT))

# Floorplan, pins, keep-out, scan flops and power grid, as released
TILE_SPARE_FLOORPLAN_INPUTS = $(TILE_SPARE)/synth/vxu_tile.v constraints/vxu_tile_flow.sdc $(TILE_CONFIG) \
	$(TILE_SPARE_CONFIG) flow/common/dont_use.tcl flow/vxu_tile/pins.tcl flow/vxu_tile/floorplan.tcl \
	flow/vxu_tile/pdn.tcl flow/vxu_tile/pdn_finish.tcl flow/common/scan_swap.tcl

$(TILE_SPARE)/stamps/floorplan: $(TILE_SPARE_FLOORPLAN_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_FLOORPLAN_INPUTS))

$(TILE_SPARE_RESULTS)/2_floorplan.odb: $(TILE_SPARE)/stamps/floorplan
	mkdir -p $(TILE_SPARE_RESULTS)
	cp $(TILE_SPARE)/synth/vxu_tile.v $(TILE_SPARE_RESULTS)/1_2_yosys.v
	cp constraints/vxu_tile_flow.sdc $(TILE_SPARE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TILE_SPARE_CONFIG),$(TILE_SPARE)) do-1_synth do-floorplan

# Placement, scan stitching and the spare clusters
TILE_SPARE_PLACE_INPUTS = $(TILE_SPARE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) $(TILE_SPARE_CONFIG) \
	flow/vxu_tile/place.tcl flow/vxu_tile/repair.tcl flow/common/scan_stitch.tcl flow/vxu_tile_spare/spares.tcl \
	flow/common/spare_cells.tcl flow/common/spare_sites.py flow/common/spare_fix.tcl

$(TILE_SPARE)/stamps/place: $(TILE_SPARE_PLACE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_PLACE_INPUTS))

$(TILE_SPARE_RESULTS)/3_place.odb: $(TILE_SPARE)/stamps/place
	$(call orfs,$(TILE_SPARE_CONFIG),$(TILE_SPARE)) do-place

$(TILE_SPARE)/vxu_tile_placed.def: $(TILE_SPARE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE_SPARE)/write_def.log)

# Clock tree, then timing repair at both corners, as released
TILE_SPARE_CTS_INPUTS = $(TILE_SPARE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_BACKEND) $(TILE_SPARE_BACKEND) \
	flow/vxu_tile/cts.tcl flow/vxu_tile/pdn.tcl flow/vxu_tile/pdn_finish.tcl scripts/power_density.tcl \
	constraints/vxu_tile_flow.sdc

$(TILE_SPARE)/stamps/cts: $(TILE_SPARE_CTS_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_CTS_INPUTS))

$(TILE_SPARE_RESULTS)/4_cts.odb: $(TILE_SPARE)/stamps/cts
	$(call orfs,$(TILE_SPARE_BACKEND),$(TILE_SPARE)) do-cts

$(TILE_SPARE)/vxu_tile_cts.def: $(TILE_SPARE_RESULTS)/4_cts.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE_SPARE)/write_cts_def.log)

# Global route and repair on its parasitics
TILE_SPARE_GRT_INPUTS = $(TILE_SPARE_RESULTS)/4_cts.odb $(TILE_CONFIG) $(TILE_BACKEND) $(TILE_SPARE_BACKEND) \
	flow/vxu_tile/grt.tcl

$(TILE_SPARE)/stamps/grt: $(TILE_SPARE_GRT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_GRT_INPUTS))

$(TILE_SPARE_RESULTS)/5_1_grt.odb: $(TILE_SPARE)/stamps/grt
	$(call orfs,$(TILE_SPARE_BACKEND),$(TILE_SPARE)) do-grt

$(TILE_SPARE)/vxu_tile_grt.def: $(TILE_SPARE_RESULTS)/5_1_grt.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE_SPARE)/write_grt_def.log)

# Detailed route, antennas and filler cells
TILE_SPARE_ROUTE_INPUTS = $(TILE_SPARE_RESULTS)/5_1_grt.odb $(TILE_CONFIG) $(TILE_BACKEND) $(TILE_SPARE_BACKEND)

$(TILE_SPARE)/stamps/route: $(TILE_SPARE_ROUTE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_ROUTE_INPUTS))

$(TILE_SPARE_RESULTS)/5_route.odb: $(TILE_SPARE)/stamps/route
	$(call orfs,$(TILE_SPARE_BACKEND),$(TILE_SPARE)) do-route

# Final database, netlist, DEF and parasitics
$(TILE_SPARE_RESULTS)/6_final.def: $(TILE_SPARE_RESULTS)/5_route.odb
	$(call orfs,$(TILE_SPARE_BACKEND),$(TILE_SPARE)) do-finish

$(TILE_SPARE_RESULTS)/6_final.odb $(TILE_SPARE_RESULTS)/6_final.spef $(TILE_SPARE_RESULTS)/6_final.v: \
	$(TILE_SPARE_RESULTS)/6_final.def ;

$(TILE_SPARE)/vxu_tile_final.def: $(TILE_SPARE_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE_SPARE)/write_final_def.log)
	cp $(TILE_SPARE_RESULTS)/6_final.v $(TILE_SPARE)/vxu_tile_final.v

$(TILE_SPARE_GDS): $(TILE_SPARE_RESULTS)/6_final.def
	$(call orfs,$(TILE_SPARE_BACKEND),$(TILE_SPARE)) do-gds
	cp $(TILE_SPARE_RESULTS)/6_final.gds $@

# Picture of the routed tile's clock tree
$(TILE_SPARE)/vxu_tile_clock.png: $(TILE_SPARE)/vxu_tile_final.def flow/common/layout_image.tcl
	LEFS="$(ASAP7_LEFS)" DEF=$< PNG=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads 1 flow/common/layout_image.tcl > $(TILE_SPARE)/image.log 2>&1
	convert $@.full.png -colors 64 PNG8:$@

# Views for the tops, one corner a session, from constraints without the driving cells
TILE_SPARE_VIEW_INPUTS = $(TILE_SPARE_RESULTS)/6_final.odb $(TILE_SPARE_RESULTS)/6_final.spef \
	constraints/vxu_tile_flow.sdc flow/vxu_tile_spare/write_views.tcl

$(TILE_SPARE)/stamps/views: $(TILE_SPARE_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_VIEW_INPUTS))

$(TILE_SPARE_VIEWS)/vxu_tile.lef: $(TILE_SPARE)/stamps/views
	mkdir -p $(TILE_SPARE_VIEWS)
	sed '/^set_driving_cell/d' constraints/vxu_tile_flow.sdc > $(TILE_SPARE_VIEWS)/vxu_tile_views.sdc
	for corner in SS:WC FF:BC TT:TC; do \
	  name=$${corner%%:*}; \
	  libs="$$($(call orfs_value,$(TILE_SPARE_CONFIG),$(TILE_SPARE),LIB_FILES,CORNER=$${corner##*:}))"; \
	  DATABASE=$(TILE_SPARE_RESULTS)/6_final.odb SPEF=$(TILE_SPARE_RESULTS)/6_final.spef \
	  SDC=$(TILE_SPARE_VIEWS)/vxu_tile_views.sdc LIBS="$$libs" LIBERTY=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.lib \
	  LIBRARY=vxu_tile_$$name LATENCY=$(TILE_SPARE_VIEWS)/vxu_tile_$$name.latency \
	  $(call pnr_script,flow/vxu_tile_spare/write_views.tcl,$(TILE_SPARE_VIEWS)/$$name.log); \
	done
	DATABASE=$(TILE_SPARE_RESULTS)/6_final.odb LEF=$@ \
	  $(call pnr_script,flow/vxu_tile_spare/write_views.tcl,$(TILE_SPARE_VIEWS)/lef.log)

$(TILE_SPARE_VIEWS)/vxu_tile_SS.lib $(TILE_SPARE_VIEWS)/vxu_tile_FF.lib $(TILE_SPARE_VIEWS)/vxu_tile_SS.latency \
	$(TILE_SPARE_VIEWS)/vxu_tile_FF.latency: $(TILE_SPARE_VIEWS)/vxu_tile.lef ;

# SIGN-OFF OF THE SPARE TILE
tile-spare-signoff: $(TILE_SPARE)/vxu_tile_final.def $(TILE_SPARE_GDS)
	nice signoff run $(TILE_SPARE_SIGNOFF) --out $(BUILD)/signoff/vxu_tile_spare

# The floorplan settings are the released tile's, which the spare tile's settings include.
tile-spare-check: $(TILE_SPARE)/vxu_tile_placed.def
	LEFS="$(ASAP7_LEFS)" DEF=$< CONFIG=$(TILE_CONFIG) SPARE_PATTERN='spare_tile_*' \
	  openroad -exit -no_splash -no_init -threads 1 scripts/check_tile_floorplan.tcl
	LEFS="$(ASAP7_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

tile-spare-early: $(TILE_SPARE)/vxu_tile_placed.def
	signoff run $(TILE_SPARE_SIGNOFF) --early $< --out $(TILE_SPARE)/early

tile-spare-ci: tile-spare-check tile-spare-early tile-spare-final

# CHECKS
# The project's own checks of the released tile, on the spare tile
.PHONY: tile-spare-scan tile-spare-faults tile-spare-ir tile-spare-slvt-share tile-spare-checks

tile-spare-scan: $(TILE_SPARE)/vxu_tile_final.def
	TILE_NETLIST=$(abspath $(TILE_SPARE)/vxu_tile_final.v) TILE_LOGS=$(abspath $(TILE_SPARE)/orfs/logs/asap7/vxu_tile/base) \
	SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_tile_spare) tools/sim/scan_shift.sh vxu_tile

tile-spare-faults: $(TILE_SPARE)/vxu_tile_final.def
	python3 scripts/fault_sample.py --netlist $(TILE_SPARE)/vxu_tile_final.v --out $(BUILD)/fault_sample/vxu_tile_spare \
	  --threads $(FAULT_THREADS) --liberty $$($(call orfs_value,$(TILE_SPARE_CONFIG),$(TILE_SPARE),LIB_FILES))

tile-spare-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_tile_spare --limits signoff/vxu_tile.limits.toml \
	  --name vxu_tile --images $(BUILD)/ir/tile_spare

tile-spare-slvt-share: $(TILE_SPARE)/vxu_tile_final.def
	LEFS="$(ASAP7_LEFS)" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

tile-spare-checks: tile-spare-scan tile-spare-faults tile-spare-ir tile-spare-slvt-share tile-spare-handoff \
	tile-spare-equiv tile-spare-cells tile-spare-image

# Map of the spare clusters
$(TILE_SPARE)/spare_map.png: $(TILE_SPARE)/vxu_tile_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --prefix spare_tile_ --width 640 --out $@

tile-spare-image: $(TILE_SPARE)/spare_map.png
