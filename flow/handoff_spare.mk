# HAND-OFF OF THE SPARE LEVELS
TILE_SPARE_HANDOFF := $(HANDOFF)/vxu_tile_spare
TOP_SPARE_HANDOFF  := $(HANDOFF)/vxu_top_spare
TOP4_SPARE_HANDOFF := $(HANDOFF)/vxu_top4_spare
GDS_TILE_SCRIPT    := scripts/compare_tile_gds.py

# The tops run the released top rules in a sub-make. Every view and read-back of theirs that times or links the tiles
# takes TILE_VIEWS, so it must name the spare tile's views. The sub-make takes the level's layout as it stands (-o):
# with the spare tile's views named, it would otherwise find the ECO's synthesis out of date and rebuild the level.
TOP_SPARE_HANDOFF_SETTINGS = -o $(TOP_SPARE_RESULTS)/6_final.odb -o $(TOP_SPARE_RESULTS)/6_final.v \
	-o $(TOP_SPARE)/vxu_top.gds TOP_HANDOFF_DATABASE=$(TOP_SPARE_RESULTS)/6_final.odb \
	TOP_HANDOFF_NETLIST=$(TOP_SPARE_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP_SPARE)/vxu_top.gds \
	TOP_HANDOFF=$(TOP_SPARE_HANDOFF) TILE_VIEWS=$(TILE_SPARE_VIEWS) TILE_GDS=$(TILE_SPARE_GDS)
TOP4_SPARE_HANDOFF_SETTINGS = -o $(TOP4_SPARE_RESULTS)/6_final.odb -o $(TOP4_SPARE_RESULTS)/6_final.v \
	-o $(TOP4_SPARE)/vxu_top4.gds TOP_HANDOFF_DATABASE=$(TOP4_SPARE_RESULTS)/6_final.odb \
	TOP_HANDOFF_NETLIST=$(TOP4_SPARE_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP4_SPARE)/vxu_top4.gds \
	TOP_HANDOFF_NAME=vxu_top4 TOP_HANDOFF=$(TOP4_SPARE_HANDOFF) TILE_VIEWS=$(TILE_SPARE_VIEWS) \
	TILE_GDS=$(TILE_SPARE_GDS)

.PHONY: spare-handoff tile-spare-handoff top-spare-handoff top4-spare-handoff top-spare-handoff-timing
.PHONY: top-spare-gds-tile top4-spare-gds-tile gds-tile-probe
spare-handoff: tile-spare-handoff top-spare-handoff top4-spare-handoff

# $(call compare_tile_gds,TOP_GDS,TILE_GDS) compares the tile cell inside a top's GDS with the tile level's own GDS.
# The log and the verdict go to the folder of the target.
define compare_tile_gds
mkdir -p $(@D)
$(KLAYOUT_PYTHON) $(GDS_TILE_SCRIPT) --gds $(1) --tile $(2) --threads $(FLOW_THREADS) > $(@D)/gds_tile.log 2>&1; \
status=$$?; \
verdict="$$(grep -E '^(PASS|FAIL) GDS tile comparison ' $(@D)/gds_tile.log | tail -n 1)"; \
if [ $$status -ne 0 ] || [[ "$$verdict" != PASS* ]]; then \
  grep -v -E '^ |^(flattened|XOR done) |^(PASS|FAIL) GDS tile comparison ' $(@D)/gds_tile.log | tail -n 24; \
  echo "$${verdict:-FAIL GDS tile comparison $(notdir $(1)): exit $$status, see $(@D)/gds_tile.log}"; \
  exit 1; \
fi; \
echo "$$verdict" | tee $@
endef

# TILE
# The released tile rules are bound to the released tile's build folder, so the spare tile has its own, built from
# the same macros.
TILE_SPARE_DATABASE := $(TILE_SPARE_RESULTS)/6_final.odb

tile-spare-handoff: $(call handoff_views,$(TILE_SPARE_HANDOFF),vxu_tile) $(TILE_SPARE)/handoff/read_back.tsv \
	$(TILE_SPARE)/handoff/lef_read.txt $(TILE_SPARE)/handoff/physical_read.txt $(TILE_SPARE)/handoff/gds_read.txt

$(TILE_SPARE_HANDOFF)/vxu_tile.gds: $(TILE_SPARE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(TILE_SPARE_HANDOFF)/vxu_tile.lef: $(TILE_SPARE_VIEWS)/vxu_tile.lef
	mkdir -p $(@D)
	cp $(addprefix $(TILE_SPARE_VIEWS)/vxu_tile_,SS.lib TT.lib FF.lib) $(@D)
	cp $< $@

$(addprefix $(TILE_SPARE_HANDOFF)/vxu_tile_,SS.lib TT.lib FF.lib): $(TILE_SPARE_HANDOFF)/vxu_tile.lef ;

# Netlists
TILE_SPARE_NETLIST_INPUTS = $(TILE_SPARE_DATABASE) $(HANDOFF_SCRIPT)

$(TILE_SPARE)/stamps/handoff_netlist: $(TILE_SPARE_NETLIST_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_NETLIST_INPUTS))

$(TILE_SPARE_HANDOFF)/vxu_tile.v: $(TILE_SPARE)/stamps/handoff_netlist
	$(call handoff_netlists,$(TILE_SPARE_DATABASE),$(@D),vxu_tile,$(TILE_SPARE)/handoff/netlist.log)

$(TILE_SPARE_HANDOFF)/vxu_tile_physical.v: $(TILE_SPARE_HANDOFF)/vxu_tile.v ;

# Parasitics
TILE_SPARE_SPEF_INPUTS = $(TILE_SPARE_DATABASE) $(HANDOFF_SCRIPT) $(HANDOFF_RULES)

$(TILE_SPARE)/stamps/handoff_spef: $(TILE_SPARE_SPEF_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_SPEF_INPUTS),$(HANDOFF_CORNERS))

$(TILE_SPARE_HANDOFF)/vxu_tile_SS.spef: $(TILE_SPARE)/stamps/handoff_spef
	$(call handoff_parasitics,$(TILE_SPARE_DATABASE),$(@D),vxu_tile,$(TILE_SPARE)/handoff)

$(TILE_SPARE_HANDOFF)/vxu_tile_TT.spef $(TILE_SPARE_HANDOFF)/vxu_tile_FF.spef: $(TILE_SPARE_HANDOFF)/vxu_tile_SS.spef ;

# Constraints of each mode
TILE_SPARE_SDC_INPUTS = $(TILE_SPARE_DATABASE) $(HANDOFF_SCRIPT) constraints/vxu_tile_func.sdc \
	constraints/vxu_tile_shift.sdc $(addprefix $(TILE_SPARE_HANDOFF)/vxu_tile_,SS.spef TT.spef FF.spef)

$(TILE_SPARE)/stamps/handoff_sdc: $(TILE_SPARE_SDC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_SDC_INPUTS),$(HANDOFF_CORNERS))

$(TILE_SPARE_HANDOFF)/vxu_tile_func.sdc: $(TILE_SPARE)/stamps/handoff_sdc
	$(call handoff_constraints,$(TILE_SPARE_CONFIG),$(TILE_SPARE),$(TILE_SPARE_DATABASE),$(@D),vxu_tile,$(TILE_SPARE)/handoff)

$(TILE_SPARE_HANDOFF)/vxu_tile_shift.sdc: $(TILE_SPARE_HANDOFF)/vxu_tile_func.sdc ;

# Read-back alone, and inside the eight-tile spare top from its Liberty
# The top's timing views come from the top rules in a sub-make, so they are hashed into the stamp but have no rule here.
TOP_SPARE_TIMING_VIEWS = $(addprefix $(TOP_SPARE_HANDOFF)/vxu_top,$(filter-out %.lib,$(HANDOFF_TIMING_VIEWS)))
TILE_SPARE_READ_INPUTS = $(READ_SCRIPTS) $(addprefix $(TILE_SPARE_HANDOFF)/vxu_tile,$(HANDOFF_TIMING_VIEWS))

top-spare-handoff-timing: $(TOP_SPARE)/vxu_top_final.def
	$(MAKE) --no-print-directory $(TOP_SPARE_TIMING_VIEWS) $(TOP_SPARE_HANDOFF_SETTINGS)

$(TILE_SPARE)/stamps/handoff_read: $(TILE_SPARE_READ_INPUTS) top-spare-handoff-timing FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_READ_INPUTS) $(TOP_SPARE_TIMING_VIEWS),$(HANDOFF_CORNERS))

$(TILE_SPARE)/handoff/read_back.tsv: $(TILE_SPARE)/stamps/handoff_read
	rm -f $@
	$(call read_back,$(TILE_SPARE_CONFIG),$(TILE_SPARE),vxu_tile_spare alone,$(TILE_SPARE)/handoff/alone,\
	  READ_DESIGN=vxu_tile READ_NETLIST=$(TILE_SPARE_HANDOFF)/vxu_tile.v \
	  READ_SPEF=$(TILE_SPARE_HANDOFF)/vxu_tile_$$name.spef READ_SDC=$(TILE_SPARE_HANDOFF)/vxu_tile_$$mode.sdc \
	  READ_OWN_LIB=$(TILE_SPARE_HANDOFF)/vxu_tile_$$name.lib,)
	$(call read_back,$(TOP_SPARE_CONFIG),$(TOP_SPARE),vxu_tile_spare in vxu_top_spare,$(TILE_SPARE)/handoff/in_top,\
	  READ_DESIGN=vxu_top READ_NETLIST=$(TOP_SPARE_HANDOFF)/vxu_top.v READ_SPEF=$(TOP_SPARE_HANDOFF)/vxu_top_$$name.spef \
	  READ_SDC=$(TOP_SPARE_HANDOFF)/vxu_top_$$mode.sdc READ_BLOCK=vxu_tile,$(TILE_SPARE_HANDOFF)/vxu_tile)
	{ printf 'session\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; cat $(TILE_SPARE)/handoff/*/*/*/summary.tsv; } > $@

# LEF against the routed database
TILE_SPARE_LEF_READ_INPUTS = $(LEF_READ_SCRIPT) $(TILE_SPARE_DATABASE) $(TILE_SPARE_HANDOFF)/vxu_tile.lef

$(TILE_SPARE)/stamps/handoff_lef_read: $(TILE_SPARE_LEF_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_LEF_READ_INPUTS))

$(TILE_SPARE)/handoff/lef_read.txt: $(TILE_SPARE)/stamps/handoff_lef_read
	$(call read_lef,$(TILE_SPARE_DATABASE),$(TILE_SPARE_HANDOFF)/vxu_tile.lef,vxu_tile)

# Physical netlist against the database, and the plain netlist against the flow's final one
TILE_SPARE_FINAL_NETLIST := $(TILE_SPARE_RESULTS)/6_final.v
TILE_SPARE_PHYSICAL_READ_INPUTS = $(PHYSICAL_READ_SCRIPT) $(TILE_SPARE_DATABASE) $(TILE_SPARE_FINAL_NETLIST) \
	$(TILE_SPARE_HANDOFF)/vxu_tile.v $(TILE_SPARE_HANDOFF)/vxu_tile_physical.v

$(TILE_SPARE)/stamps/handoff_physical_read: $(TILE_SPARE_PHYSICAL_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_PHYSICAL_READ_INPUTS))

$(TILE_SPARE)/handoff/physical_read.txt: $(TILE_SPARE)/stamps/handoff_physical_read
	$(call read_physical,$(TILE_SPARE_CONFIG),$(TILE_SPARE),$(TILE_SPARE_DATABASE),$(TILE_SPARE_HANDOFF),vxu_tile,$(TILE_SPARE_FINAL_NETLIST))

# GDS against the LEF and the netlist
TILE_SPARE_GDS_READ_INPUTS = $(GDS_READ_SCRIPT) $(addprefix $(TILE_SPARE_HANDOFF)/vxu_tile,.gds .lef .v)

$(TILE_SPARE)/stamps/handoff_gds_read: $(TILE_SPARE_GDS_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPARE_GDS_READ_INPUTS))

$(TILE_SPARE)/handoff/gds_read.txt: $(TILE_SPARE)/stamps/handoff_gds_read
	$(call read_gds,$(TILE_SPARE_HANDOFF),vxu_tile)

# TOPS
top-spare-handoff: $(TOP_SPARE)/vxu_top_final.def $(TOP_SPARE)/vxu_top.gds top-spare-gds-tile top-spare-handoff-timing
	$(MAKE) --no-print-directory top-handoff $(TOP_SPARE_HANDOFF_SETTINGS)

top4-spare-handoff: $(TOP4_SPARE)/vxu_top4_final.def $(TOP4_SPARE)/vxu_top4.gds top4-spare-gds-tile
	$(MAKE) --no-print-directory top-handoff $(TOP4_SPARE_HANDOFF_SETTINGS)

# Tile cell of each top's GDS against the spare tile's GDS
top-spare-gds-tile: $(TOP_SPARE)/handoff/gds_tile.txt
top4-spare-gds-tile: $(TOP4_SPARE)/handoff/gds_tile.txt

TOP_SPARE_GDS_TILE_INPUTS = $(GDS_TILE_SCRIPT) $(TOP_SPARE)/vxu_top.gds $(TILE_SPARE_GDS)

$(TOP_SPARE)/stamps/handoff_gds_tile: $(TOP_SPARE_GDS_TILE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPARE_GDS_TILE_INPUTS))

$(TOP_SPARE)/handoff/gds_tile.txt: $(TOP_SPARE)/stamps/handoff_gds_tile
	$(call compare_tile_gds,$(TOP_SPARE)/vxu_top.gds,$(TILE_SPARE_GDS))

TOP4_SPARE_GDS_TILE_INPUTS = $(GDS_TILE_SCRIPT) $(TOP4_SPARE)/vxu_top4.gds $(TILE_SPARE_GDS)

$(TOP4_SPARE)/stamps/handoff_gds_tile: $(TOP4_SPARE_GDS_TILE_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP4_SPARE_GDS_TILE_INPUTS))

$(TOP4_SPARE)/handoff/gds_tile.txt: $(TOP4_SPARE)/stamps/handoff_gds_tile
	$(call compare_tile_gds,$(TOP4_SPARE)/vxu_top4.gds,$(TILE_SPARE_GDS))

# PROBE
# A copy of the eight-tile spare top's GDS with the released tile in its tile cell must fail the comparison that the
# unchanged GDS passes. Only a verdict of differing layers counts, because a crash also exits 1.
GDS_TILE_PROBE := $(TOP_SPARE)/handoff/probe

gds-tile-probe: top-spare-gds-tile $(TILE)/vxu_tile.gds
	rm -rf $(GDS_TILE_PROBE)
	mkdir -p $(GDS_TILE_PROBE)
	$(KLAYOUT_PYTHON) scripts/replace_gds_cell.py --gds $(TOP_SPARE)/vxu_top.gds --cell vxu_tile \
	  --source $(TILE)/vxu_tile.gds --out $(GDS_TILE_PROBE)/vxu_top.gds > $(GDS_TILE_PROBE)/replace.log 2>&1 \
	  || { cat $(GDS_TILE_PROBE)/replace.log; exit 1; }
	$(KLAYOUT_PYTHON) $(GDS_TILE_SCRIPT) --gds $(GDS_TILE_PROBE)/vxu_top.gds --tile $(TILE_SPARE_GDS) \
	  --threads $(FLOW_THREADS) > $(GDS_TILE_PROBE)/gds_tile.log 2>&1; \
	status=$$?; \
	verdict="$$(grep -E '^(PASS|FAIL) GDS tile comparison ' $(GDS_TILE_PROBE)/gds_tile.log | tail -n 1)"; \
	if [ $$status -ne 1 ] || [[ ! "$$verdict" =~ ^FAIL.*' layers differ ' ]]; then \
	  echo "FAIL GDS tile probe: the copy with the released tile gave exit $$status, '$${verdict:-no verdict}'"; \
	  exit 1; \
	fi; \
	grep -E '^layer ' $(GDS_TILE_PROBE)/gds_tile.log | head -n 4; \
	echo "$$verdict"; \
	echo "PASS GDS tile probe: the released tile inside $(TOP_SPARE)/vxu_top.gds fails the comparison" \
	  | tee $(GDS_TILE_PROBE)/verdict.txt
