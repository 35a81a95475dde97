# HAND-OFF VIEWS
HANDOFF         := $(BUILD)/handoff
TILE_HANDOFF    := $(HANDOFF)/vxu_tile
HANDOFF_RULES   := $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPT  := flow/common/write_handoff.tcl
READ_SCRIPT     := scripts/read_views.tcl
READ_SCRIPTS    := $(READ_SCRIPT) scripts/tied_clock.tcl
LEF_READ_SCRIPT := scripts/read_lef.tcl
PHYSICAL_READ_SCRIPT := scripts/read_physical.tcl
GDS_READ_SCRIPT := scripts/read_gds.py
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Another database of the top, such as an ECO's, gets its own views and read-back from the same rules with these
# set. Its logs, stamps and read-back reports go to the build folder of that database's flow. TOP_HANDOFF_NAME is the
# database's cell name, which names its views. Every top takes the block's constraints, constraints/vxu_top_*.sdc.
TOP_HANDOFF_DATABASE ?= $(TOP_RESULTS)/6_final.odb
TOP_HANDOFF_NETLIST  ?= $(TOP_RESULTS)/6_final.v
TOP_HANDOFF_GDS      ?= $(TOP)/vxu_top.gds
TOP_HANDOFF_NAME     ?= vxu_top
TOP_HANDOFF          ?= $(HANDOFF)/$(TOP_HANDOFF_NAME)
TOP_HANDOFF_WORK     ?= $(firstword $(subst /orfs/results/, ,$(TOP_HANDOFF_DATABASE)))

ifeq ($(TOP_HANDOFF_WORK),$(TOP_HANDOFF_DATABASE))
$(error $(TOP_HANDOFF_DATABASE) is in no flow's results folder, so TOP_HANDOFF_WORK must be given)
endif

# Views that a read-back session reads
HANDOFF_TIMING_VIEWS := .v _SS.lib _TT.lib _FF.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc

# $(call handoff_views,DIR,NAME) lists one level's hand-off files.
handoff_views = $(addprefix $(1)/$(2),.gds .lef _SS.lib _TT.lib _FF.lib .v _physical.v _SS.spef _TT.spef _FF.spef \
	_func.sdc _shift.sdc)

# $(call corner_libs,CONFIG,BUILD_DIR[,BLOCK_LIB_PREFIX]) sets LIBS_SS, LIBS_TT and LIBS_FF in the shell to the
# Liberty of each corner, the block's view included.
corner_libs = export LIBS_SS="$$($(call orfs_value,$(1),$(2),WC_NLDM_LIB_FILES)) $(if $(3),$(3)_SS.lib)" \
	LIBS_TT="$$($(call orfs_value,$(1),$(2),TC_NLDM_LIB_FILES)) $(if $(3),$(3)_TT.lib)" \
	LIBS_FF="$$($(call orfs_value,$(1),$(2),BC_NLDM_LIB_FILES)) $(if $(3),$(3)_FF.lib)"

.PHONY: handoff tile-handoff top-handoff
handoff: tile-handoff top-handoff
tile-handoff: $(call handoff_views,$(TILE_HANDOFF),vxu_tile) $(TILE)/handoff/read_back.tsv \
	$(TILE)/handoff/lef_read.txt $(TILE)/handoff/physical_read.txt $(TILE)/handoff/gds_read.txt
top-handoff: $(call handoff_views,$(TOP_HANDOFF),$(TOP_HANDOFF_NAME)) $(TOP_HANDOFF_WORK)/handoff/read_back.tsv \
	$(TOP_HANDOFF_WORK)/handoff/lef_read.txt $(TOP_HANDOFF_WORK)/handoff/physical_read.txt \
	$(TOP_HANDOFF_WORK)/handoff/gds_read.txt

# $(call handoff_netlists,DATABASE,OUT,NAME,LOG)
define handoff_netlists
mkdir -p $(2) $(dir $(4))
VIEW=netlist DATABASE=$(1) NETLIST=$(2)/$(3).v PHYSICAL_NETLIST=$(2)/$(3)_physical.v \
  $(call pnr_script,$(HANDOFF_SCRIPT),$(4))
endef

# $(call handoff_parasitics,DATABASE,OUT,NAME,LOG_DIR), one session a corner
define handoff_parasitics
mkdir -p $(2) $(4)
for name in $(HANDOFF_CORNERS); do \
  VIEW=parasitics DATABASE=$(1) CORNER=$$name RULES=$(HANDOFF_RULES) SPEF=$(2)/$(3)_$$name.spef \
  $(call pnr_script,$(HANDOFF_SCRIPT),$(4)/spef_$$name.log); \
done
endef

# $(call handoff_constraints,CONFIG,BUILD_DIR,DATABASE,OUT,NAME,LOG_DIR[,BLOCK_LIB_PREFIX[,SDC_NAME]]), one session
# a mode with every corner loaded, from constraints/SDC_NAME_MODE.sdc (SDC_NAME defaults to NAME)
define handoff_constraints
mkdir -p $(4) $(6)
$(call corner_libs,$(1),$(2),$(7)); \
export SPEF_SS=$(4)/$(5)_SS.spef SPEF_TT=$(4)/$(5)_TT.spef SPEF_FF=$(4)/$(5)_FF.spef; \
for mode in func shift; do \
  VIEW=constraints CORNERS="$(HANDOFF_CORNERS)" DATABASE=$(3) SDC=constraints/$(or $(8),$(5))_$$mode.sdc \
  SDC_OUT=$(4)/$(5)_$$mode.sdc $(call pnr_script,$(HANDOFF_SCRIPT),$(6)/sdc_$$mode.log); \
done
endef

# $(call read_back,CONFIG,BUILD_DIR,LABEL,REPORTS,SETTINGS[,BLOCK_LIB_PREFIX])
# One timing session a mode and corner. Every session runs, and the count of failed ones ends the recipe.
define read_back
rm -rf $(4)
mkdir -p $(4)
$(call corner_libs,$(1),$(2),$(6)); \
failed=0; \
for name in $(HANDOFF_CORNERS); do \
  libs=LIBS_$$name; \
  for mode in func shift; do \
    reports=$(4)/$$mode/$$name; \
    mkdir -p $$reports; \
    READ_LABEL="$(3) $$mode $$name" READ_REPORTS=$$reports READ_LIBS="$${!libs}" \
    $(5) sta -no_splash -no_init -threads $(FLOW_THREADS) -exit $(READ_SCRIPT) > $$reports/read.log 2>&1; \
    status=$$?; \
    verdict="$$(grep -E '^(PASS|FAIL) read-back ' $$reports/read.log | tail -n 1)"; \
    if [ $$status -ne 0 ] || [[ "$$verdict" != PASS* ]]; then \
      failed=$$((failed + 1)); \
      echo "$${verdict:-FAIL read-back $(3) $$mode $$name: exit $$status, see $$reports/read.log}"; \
    else \
      echo "$$verdict"; \
    fi; \
  done; \
done; \
if [ $$failed -gt 0 ]; then echo "FAIL read-back $(3): $$failed sessions"; exit 1; fi
endef

# $(call read_lef,DATABASE,LEF,LABEL) runs in the router, which alone reads the flow's database. The reports go to
# the folder lef beside the target, which keeps the verdict.
define read_lef
rm -rf $(@D)/lef
mkdir -p $(@D)/lef
READ_LABEL="$(3)" READ_LEF=$(2) READ_REPORTS=$(@D)/lef DATABASE=$(1) \
  $(call pnr_script,$(LEF_READ_SCRIPT),$(@D)/lef/read.log)
grep -E '^PASS LEF read-back ' $(@D)/lef/read.log | tee $@
endef

# $(call read_physical,CONFIG,BUILD_DIR,DATABASE,VIEWS,NAME,FINAL_NETLIST[,BLOCK_VIEW_PREFIX])
# The router lists the database's instances, and an OpenROAD session links the netlists against the kit's LEF and
# slow Liberty, with the block's views where the level holds one. The reports go to the folder physical beside the
# target, which keeps the verdict.
define read_physical
rm -rf $(@D)/physical
mkdir -p $(@D)/physical
READ_STEP=database READ_LABEL=$(5) READ_LISTING=$(@D)/physical/database.txt DATABASE=$(3) \
  $(call pnr_script,$(PHYSICAL_READ_SCRIPT),$(@D)/physical/database.log)
$(call corner_libs,$(1),$(2),$(7)); \
READ_STEP=netlists READ_LABEL=$(5) READ_LISTING=$(@D)/physical/database.txt READ_DESIGN=$(5) \
READ_REPORTS=$(@D)/physical READ_LEFS="$(ASAP7_LEFS) $(if $(7),$(7).lef)" READ_LIBS="$$LIBS_SS" \
READ_PHYSICAL=$(4)/$(5)_physical.v READ_NETLIST=$(4)/$(5).v READ_FINAL=$(6) \
openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) $(PHYSICAL_READ_SCRIPT) > $(@D)/physical/read.log 2>&1; \
status=$$?; \
verdict="$$(grep -E '^(PASS|FAIL) physical netlist read-back ' $(@D)/physical/read.log | tail -n 1)"; \
if [ $$status -ne 0 ] || [[ "$$verdict" != PASS* ]]; then \
  echo "$${verdict:-FAIL physical netlist read-back $(5): exit $$status, see $(@D)/physical/read.log}"; \
  exit 1; \
fi; \
echo "$$verdict" | tee $@
endef

# $(call read_gds,VIEWS,NAME) reads the level's GDS back against its LEF and netlist: one top cell of the level's
# name, every cell that it references defined and not empty, the LEF's outline, and a label in its pin for every port.
# The log and the verdict go to the folder of the target.
define read_gds
mkdir -p $(@D)
$(KLAYOUT_PYTHON) $(GDS_READ_SCRIPT) --name $(2) --gds $(1)/$(2).gds --lef $(1)/$(2).lef --netlist $(1)/$(2).v \
  --flow-home $(FLOW_HOME) > $(@D)/gds_read.log 2>&1; \
status=$$?; \
verdict="$$(grep -E '^(PASS|FAIL) GDS read-back ' $(@D)/gds_read.log | tail -n 1)"; \
if [ $$status -ne 0 ] || [[ "$$verdict" != PASS* ]]; then \
  grep -v -E '^(PASS|FAIL) GDS read-back ' $(@D)/gds_read.log | tail -n 22; \
  echo "$${verdict:-FAIL GDS read-back $(2): exit $$status, see $(@D)/gds_read.log}"; \
  exit 1; \
fi; \
echo "$$verdict" | tee $@
endef

# TILE
TILE_DATABASE := $(TILE_RESULTS)/6_final.odb

$(TILE_HANDOFF)/vxu_tile.gds: $(TILE)/vxu_tile.gds
	mkdir -p $(@D)
	cp $< $@

# The tile's own views, written for the top one corner a session
$(TILE_HANDOFF)/vxu_tile.lef: $(TILE)/views/vxu_tile.lef
	mkdir -p $(@D)
	cp $(TILE)/views/vxu_tile_SS.lib $(TILE)/views/vxu_tile_TT.lib $(TILE)/views/vxu_tile_FF.lib $(@D)
	cp $< $@

$(TILE_HANDOFF)/vxu_tile_SS.lib $(TILE_HANDOFF)/vxu_tile_TT.lib $(TILE_HANDOFF)/vxu_tile_FF.lib: \
	$(TILE_HANDOFF)/vxu_tile.lef ;

# Netlists
TILE_NETLIST_INPUTS = $(TILE_DATABASE) $(HANDOFF_SCRIPT)

$(TILE)/stamps/handoff_netlist: $(TILE_NETLIST_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_NETLIST_INPUTS))

$(TILE_HANDOFF)/vxu_tile.v: $(TILE)/stamps/handoff_netlist
	$(call handoff_netlists,$(TILE_DATABASE),$(@D),vxu_tile,$(TILE)/handoff/netlist.log)

$(TILE_HANDOFF)/vxu_tile_physical.v: $(TILE_HANDOFF)/vxu_tile.v ;

# Parasitics
TILE_SPEF_INPUTS = $(TILE_DATABASE) $(HANDOFF_SCRIPT) $(HANDOFF_RULES)

$(TILE)/stamps/handoff_spef: $(TILE_SPEF_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SPEF_INPUTS),$(HANDOFF_CORNERS))

$(TILE_HANDOFF)/vxu_tile_SS.spef: $(TILE)/stamps/handoff_spef
	$(call handoff_parasitics,$(TILE_DATABASE),$(@D),vxu_tile,$(TILE)/handoff)

$(TILE_HANDOFF)/vxu_tile_TT.spef $(TILE_HANDOFF)/vxu_tile_FF.spef: $(TILE_HANDOFF)/vxu_tile_SS.spef ;

# Constraints of each mode, as the chip reads them
TILE_SDC_INPUTS = $(TILE_DATABASE) $(HANDOFF_SCRIPT) constraints/vxu_tile_func.sdc constraints/vxu_tile_shift.sdc \
	$(foreach corner,SS TT FF,$(TILE_HANDOFF)/vxu_tile_$(corner).spef)

$(TILE)/stamps/handoff_sdc: $(TILE_SDC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_SDC_INPUTS),$(HANDOFF_CORNERS))

$(TILE_HANDOFF)/vxu_tile_func.sdc: $(TILE)/stamps/handoff_sdc
	$(call handoff_constraints,$(TILE_CONFIG),$(TILE),$(TILE_DATABASE),$(@D),vxu_tile,$(TILE)/handoff)

$(TILE_HANDOFF)/vxu_tile_shift.sdc: $(TILE_HANDOFF)/vxu_tile_func.sdc ;

# Read-back, alone from its own netlist, parasitics and constraints, and inside the top from its Liberty
TILE_READ_INPUTS = $(READ_SCRIPTS) $(addprefix $(TILE_HANDOFF)/vxu_tile,$(HANDOFF_TIMING_VIEWS)) \
	$(addprefix $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME),$(filter-out %.lib,$(HANDOFF_TIMING_VIEWS)))

$(TILE)/stamps/handoff_read: $(TILE_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_READ_INPUTS),$(HANDOFF_CORNERS))

$(TILE)/handoff/read_back.tsv: $(TILE)/stamps/handoff_read
	rm -f $@
	$(call read_back,$(TILE_CONFIG),$(TILE),vxu_tile alone,$(TILE)/handoff/alone,\
	  READ_DESIGN=vxu_tile READ_NETLIST=$(TILE_HANDOFF)/vxu_tile.v READ_SPEF=$(TILE_HANDOFF)/vxu_tile_$$name.spef \
	  READ_SDC=$(TILE_HANDOFF)/vxu_tile_$$mode.sdc READ_OWN_LIB=$(TILE_HANDOFF)/vxu_tile_$$name.lib,)
	$(call read_back,$(TOP_CONFIG),$(TOP),vxu_tile in $(TOP_HANDOFF_NAME),$(TILE)/handoff/in_top,\
	  READ_DESIGN=$(TOP_HANDOFF_NAME) READ_NETLIST=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).v \
	  READ_SPEF=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$$name.spef READ_SDC=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$$mode.sdc \
	  READ_BLOCK=vxu_tile,$(TILE_HANDOFF)/vxu_tile)
	{ printf 'session\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; cat $(TILE)/handoff/*/*/*/summary.tsv; } > $@

# LEF against the routed database
TILE_LEF_READ_INPUTS = $(LEF_READ_SCRIPT) $(TILE_DATABASE) $(TILE_HANDOFF)/vxu_tile.lef

$(TILE)/stamps/handoff_lef_read: $(TILE_LEF_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_LEF_READ_INPUTS))

$(TILE)/handoff/lef_read.txt: $(TILE)/stamps/handoff_lef_read
	$(call read_lef,$(TILE_DATABASE),$(TILE_HANDOFF)/vxu_tile.lef,vxu_tile)

# Physical netlist against the database and the plain netlist, and the plain netlist against the flow's final one
TILE_FINAL_NETLIST := $(TILE_RESULTS)/6_final.v
TILE_PHYSICAL_READ_INPUTS = $(PHYSICAL_READ_SCRIPT) $(TILE_DATABASE) $(TILE_FINAL_NETLIST) \
	$(TILE_HANDOFF)/vxu_tile.v $(TILE_HANDOFF)/vxu_tile_physical.v

$(TILE)/stamps/handoff_physical_read: $(TILE_PHYSICAL_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_PHYSICAL_READ_INPUTS))

$(TILE)/handoff/physical_read.txt: $(TILE)/stamps/handoff_physical_read
	$(call read_physical,$(TILE_CONFIG),$(TILE),$(TILE_DATABASE),$(TILE_HANDOFF),vxu_tile,$(TILE_FINAL_NETLIST))

# GDS against the LEF and the netlist
TILE_GDS_READ_INPUTS = $(GDS_READ_SCRIPT) $(addprefix $(TILE_HANDOFF)/vxu_tile,.gds .lef .v)

$(TILE)/stamps/handoff_gds_read: $(TILE_GDS_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_GDS_READ_INPUTS))

$(TILE)/handoff/gds_read.txt: $(TILE)/stamps/handoff_gds_read
	$(call read_gds,$(TILE_HANDOFF),vxu_tile)

# TOP
$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).gds: $(TOP_HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# Netlists
TOP_NETLIST_INPUTS = $(TOP_HANDOFF_DATABASE) $(HANDOFF_SCRIPT)

$(TOP_HANDOFF_WORK)/stamps/handoff_netlist: $(TOP_NETLIST_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST_INPUTS))

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).v: $(TOP_HANDOFF_WORK)/stamps/handoff_netlist
	$(call handoff_netlists,$(TOP_HANDOFF_DATABASE),$(@D),$(TOP_HANDOFF_NAME),$(TOP_HANDOFF_WORK)/handoff/netlist.log)

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_physical.v: $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).v ;

# Parasitics
TOP_SPEF_INPUTS = $(TOP_HANDOFF_DATABASE) $(HANDOFF_SCRIPT) $(HANDOFF_RULES)

$(TOP_HANDOFF_WORK)/stamps/handoff_spef: $(TOP_SPEF_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPEF_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_SS.spef: $(TOP_HANDOFF_WORK)/stamps/handoff_spef
	$(call handoff_parasitics,$(TOP_HANDOFF_DATABASE),$(@D),$(TOP_HANDOFF_NAME),$(TOP_HANDOFF_WORK)/handoff)

$(addprefix $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME),_TT.spef _FF.spef): $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_SS.spef ;

# Constraints of each mode, as the chip reads them, with the tiles timed by the views that the top was built with
TOP_TILE_LIBS = $(foreach corner,SS TT FF,$(TILE_VIEWS)/vxu_tile_$(corner).lib)
TOP_SDC_INPUTS = $(TOP_HANDOFF_DATABASE) $(HANDOFF_SCRIPT) constraints/vxu_top_func.sdc constraints/vxu_top_shift.sdc \
	$(foreach corner,SS TT FF,$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$(corner).spef) $(TOP_TILE_LIBS)

$(TOP_HANDOFF_WORK)/stamps/handoff_sdc: $(TOP_SDC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SDC_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_func.sdc: $(TOP_HANDOFF_WORK)/stamps/handoff_sdc
	$(call handoff_constraints,$(TOP_CONFIG),$(TOP),$(TOP_HANDOFF_DATABASE),$(@D),$(TOP_HANDOFF_NAME),\
	  $(TOP_HANDOFF_WORK)/handoff,$(TILE_VIEWS)/vxu_tile,vxu_top)

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_shift.sdc: $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_func.sdc ;

# Timing models one corner a session, from the flow's constraints without the driving cells, and the abstract
TOP_VIEW_INPUTS = $(TOP_HANDOFF_DATABASE) constraints/vxu_top_flow.sdc flow/common/write_views.tcl $(TOP_TILE_LIBS) \
	$(foreach corner,SS TT FF,$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$(corner).spef)

$(TOP_HANDOFF_WORK)/stamps/handoff_views: $(TOP_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_VIEW_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).lef: $(TOP_HANDOFF_WORK)/stamps/handoff_views
	mkdir -p $(@D) $(TOP_HANDOFF_WORK)/handoff
	sed '/^set_driving_cell/d' constraints/vxu_top_flow.sdc > $(TOP_HANDOFF_WORK)/handoff/$(TOP_HANDOFF_NAME)_views.sdc
	$(call corner_libs,$(TOP_CONFIG),$(TOP),$(TILE_VIEWS)/vxu_tile); \
	for name in $(HANDOFF_CORNERS); do \
	  libs=LIBS_$$name; \
	  DATABASE=$(TOP_HANDOFF_DATABASE) SPEF=$(@D)/$(TOP_HANDOFF_NAME)_$$name.spef \
	  SDC=$(TOP_HANDOFF_WORK)/handoff/$(TOP_HANDOFF_NAME)_views.sdc \
	  LIBS="$${!libs}" LIBERTY=$(@D)/$(TOP_HANDOFF_NAME)_$$name.lib LIBRARY=$(TOP_HANDOFF_NAME)_$$name \
	  $(call pnr_script,flow/common/write_views.tcl,$(TOP_HANDOFF_WORK)/handoff/lib_$$name.log); \
	done
	DATABASE=$(TOP_HANDOFF_DATABASE) LEF=$@ \
	  $(call pnr_script,flow/common/write_views.tcl,$(TOP_HANDOFF_WORK)/handoff/lef.log)

$(addprefix $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME),_SS.lib _TT.lib _FF.lib): $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).lef ;

# Read-back of the top alone, with the tiles by their Liberty
TOP_READ_INPUTS = $(READ_SCRIPTS) $(addprefix $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME),$(HANDOFF_TIMING_VIEWS)) $(TOP_TILE_LIBS)

$(TOP_HANDOFF_WORK)/stamps/handoff_read: $(TOP_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_READ_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF_WORK)/handoff/read_back.tsv: $(TOP_HANDOFF_WORK)/stamps/handoff_read
	rm -f $@
	$(call read_back,$(TOP_CONFIG),$(TOP),$(TOP_HANDOFF_NAME) alone,$(TOP_HANDOFF_WORK)/handoff/alone,\
	  READ_DESIGN=$(TOP_HANDOFF_NAME) READ_NETLIST=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).v READ_SPEF=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$$name.spef \
	  READ_SDC=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$$mode.sdc READ_OWN_LIB=$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_$$name.lib \
	  READ_BLOCK=vxu_tile,$(TILE_VIEWS)/vxu_tile)
	{ printf 'session\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; \
	  cat $(TOP_HANDOFF_WORK)/handoff/alone/*/*/summary.tsv; } > $@

# LEF against the routed database
TOP_LEF_READ_INPUTS = $(LEF_READ_SCRIPT) $(TOP_HANDOFF_DATABASE) $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).lef

$(TOP_HANDOFF_WORK)/stamps/handoff_lef_read: $(TOP_LEF_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_LEF_READ_INPUTS))

$(TOP_HANDOFF_WORK)/handoff/lef_read.txt: $(TOP_HANDOFF_WORK)/stamps/handoff_lef_read
	$(call read_lef,$(TOP_HANDOFF_DATABASE),$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).lef,$(TOP_HANDOFF_NAME))

# Physical netlist against the database and the plain netlist, and the plain netlist against the flow's final one,
# with the tiles linked to the views that the top was built with
TOP_PHYSICAL_READ_INPUTS = $(PHYSICAL_READ_SCRIPT) $(TOP_HANDOFF_DATABASE) $(TOP_HANDOFF_NETLIST) \
	$(TOP_HANDOFF)/$(TOP_HANDOFF_NAME).v $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME)_physical.v $(TILE_VIEWS)/vxu_tile.lef $(TILE_VIEWS)/vxu_tile_SS.lib

$(TOP_HANDOFF_WORK)/stamps/handoff_physical_read: $(TOP_PHYSICAL_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_PHYSICAL_READ_INPUTS))

$(TOP_HANDOFF_WORK)/handoff/physical_read.txt: $(TOP_HANDOFF_WORK)/stamps/handoff_physical_read
	$(call read_physical,$(TOP_CONFIG),$(TOP),$(TOP_HANDOFF_DATABASE),$(TOP_HANDOFF),$(TOP_HANDOFF_NAME),$(TOP_HANDOFF_NETLIST),\
	  $(TILE_VIEWS)/vxu_tile)

# GDS against the LEF and the netlist
TOP_GDS_READ_INPUTS = $(GDS_READ_SCRIPT) $(addprefix $(TOP_HANDOFF)/$(TOP_HANDOFF_NAME),.gds .lef .v)

$(TOP_HANDOFF_WORK)/stamps/handoff_gds_read: $(TOP_GDS_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_GDS_READ_INPUTS))

$(TOP_HANDOFF_WORK)/handoff/gds_read.txt: $(TOP_HANDOFF_WORK)/stamps/handoff_gds_read
	$(call read_gds,$(TOP_HANDOFF),$(TOP_HANDOFF_NAME))
