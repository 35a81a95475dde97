# HAND-OFF OF THE RELEASE 1.7 TOPS
# As for release 1.6's spare tops: the released top rules in a sub-make, with the spare tile's views and GDS, on the
# level's layout as it stands.
TOP_PORT_HANDOFF  := $(HANDOFF)/vxu_top_port
TOP4_PORT_HANDOFF := $(HANDOFF)/vxu_top4_port

TOP_PORT_HANDOFF_SETTINGS = -o $(TOP_PORT_RESULTS)/6_final.odb -o $(TOP_PORT_RESULTS)/6_final.v \
	-o $(TOP_PORT)/vxu_top.gds TOP_HANDOFF_DATABASE=$(TOP_PORT_RESULTS)/6_final.odb \
	TOP_HANDOFF_NETLIST=$(TOP_PORT_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP_PORT)/vxu_top.gds \
	TOP_HANDOFF=$(TOP_PORT_HANDOFF) TILE_VIEWS=$(TILE_SPARE_VIEWS) TILE_GDS=$(TILE_SPARE_GDS)
TOP4_PORT_HANDOFF_SETTINGS = -o $(TOP4_PORT_RESULTS)/6_final.odb -o $(TOP4_PORT_RESULTS)/6_final.v \
	-o $(TOP4_PORT)/vxu_top4.gds TOP_HANDOFF_DATABASE=$(TOP4_PORT_RESULTS)/6_final.odb \
	TOP_HANDOFF_NETLIST=$(TOP4_PORT_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP4_PORT)/vxu_top4.gds \
	TOP_HANDOFF_NAME=vxu_top4 TOP_HANDOFF=$(TOP4_PORT_HANDOFF) TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	TILE_GDS=$(TILE_SPARE_GDS)

.PHONY: top-port-handoff top4-port-handoff top-port-gds-tile top4-port-gds-tile top-port-cells top4-port-cells

top-port-handoff: $(TOP_PORT)/vxu_top_final.def $(TOP_PORT)/vxu_top.gds top-port-gds-tile
	$(MAKE) --no-print-directory top-handoff $(TOP_PORT_HANDOFF_SETTINGS)

top4-port-handoff: $(TOP4_PORT)/vxu_top4_final.def $(TOP4_PORT)/vxu_top4.gds top4-port-gds-tile
	$(MAKE) --no-print-directory top-handoff $(TOP4_PORT_HANDOFF_SETTINGS)

# Tile cell of each top's GDS against the spare tile's GDS
top-port-gds-tile: $(TOP_PORT)/handoff/gds_tile.txt
top4-port-gds-tile: $(TOP4_PORT)/handoff/gds_tile.txt

TOP_PORT_GDS_TILE_INPUTS = $(GDS_TILE_SCRIPT) $(TOP_PORT)/vxu_top.gds $(TILE_SPARE_GDS)

$(TOP_PORT)/stamps/handoff_gds_tile: $(TOP_PORT_GDS_TILE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PORT_GDS_TILE_INPUTS))

$(TOP_PORT)/handoff/gds_tile.txt: $(TOP_PORT)/stamps/handoff_gds_tile
	$(call compare_tile_gds,$(TOP_PORT)/vxu_top.gds,$(TILE_SPARE_GDS))

TOP4_PORT_GDS_TILE_INPUTS = $(GDS_TILE_SCRIPT) $(TOP4_PORT)/vxu_top4.gds $(TILE_SPARE_GDS)

$(TOP4_PORT)/stamps/handoff_gds_tile: $(TOP4_PORT_GDS_TILE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_PORT_GDS_TILE_INPUTS))

$(TOP4_PORT)/handoff/gds_tile.txt: $(TOP4_PORT)/stamps/handoff_gds_tile
	$(call compare_tile_gds,$(TOP4_PORT)/vxu_top4.gds,$(TILE_SPARE_GDS))

# SPARE CELL CHECKS
# Each top's final DEF against its placement record, with the tops' distance limit of 20 um.
TOP_PORT_RECORD  := $(TOP_PORT)/orfs/reports/asap7/vxu_top/base/3_spare_cells.txt
TOP4_PORT_RECORD := $(TOP4_PORT)/orfs/reports/asap7/vxu_top4/base/3_spare_cells.txt

top-port-cells: $(TOP_PORT)/vxu_top_final.def
	mkdir -p $(SPARE_CHECKS)
	$(call spare_cells,$(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef,$<,spare_top,20,$(TOP_PORT_RECORD),$(SPARE_CHECKS)/vxu_top_port.txt)

top4-port-cells: $(TOP4_PORT)/vxu_top4_final.def
	mkdir -p $(SPARE_CHECKS)
	$(call spare_cells,$(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef,$<,spare_top,20,$(TOP4_PORT_RECORD),$(SPARE_CHECKS)/vxu_top4_port.txt)
