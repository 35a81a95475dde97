# HAND-OFF VIEWS
HANDOFF         := $(BUILD)/handoff
TILE_HANDOFF    := $(HANDOFF)/vxu_tile
TOP_HANDOFF     := $(HANDOFF)/vxu_top
HANDOFF_RULES   := $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPT  := flow/common/write_handoff.tcl
READ_SCRIPT     := scripts/read_views.tcl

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
tile-handoff: $(call handoff_views,$(TILE_HANDOFF),vxu_tile) $(TILE)/handoff/read_back.tsv
top-handoff: $(call handoff_views,$(TOP_HANDOFF),vxu_top) $(TOP)/handoff/read_back.tsv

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

# $(call handoff_constraints,CONFIG,BUILD_DIR,DATABASE,OUT,NAME,LOG_DIR[,BLOCK_LIB_PREFIX]), one session a mode
# with every corner loaded
define handoff_constraints
mkdir -p $(4) $(6)
$(call corner_libs,$(1),$(2),$(7)); \
export SPEF_SS=$(4)/$(5)_SS.spef SPEF_TT=$(4)/$(5)_TT.spef SPEF_FF=$(4)/$(5)_FF.spef; \
for mode in func shift; do \
  VIEW=constraints CORNERS="$(HANDOFF_CORNERS)" DATABASE=$(3) SDC=constraints/$(5)_$$mode.sdc \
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
TILE_READ_INPUTS = $(READ_SCRIPT) $(addprefix $(TILE_HANDOFF)/vxu_tile,$(HANDOFF_TIMING_VIEWS)) \
	$(addprefix $(TOP_HANDOFF)/vxu_top,$(filter-out %.lib,$(HANDOFF_TIMING_VIEWS)))

$(TILE)/stamps/handoff_read: $(TILE_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TILE_READ_INPUTS),$(HANDOFF_CORNERS))

$(TILE)/handoff/read_back.tsv: $(TILE)/stamps/handoff_read
	rm -f $@
	$(call read_back,$(TILE_CONFIG),$(TILE),vxu_tile alone,$(TILE)/handoff/alone,\
	  READ_DESIGN=vxu_tile READ_NETLIST=$(TILE_HANDOFF)/vxu_tile.v READ_SPEF=$(TILE_HANDOFF)/vxu_tile_$$name.spef \
	  READ_SDC=$(TILE_HANDOFF)/vxu_tile_$$mode.sdc READ_OWN_LIB=$(TILE_HANDOFF)/vxu_tile_$$name.lib,)
	$(call read_back,$(TOP_CONFIG),$(TOP),vxu_tile in vxu_top,$(TILE)/handoff/in_top,\
	  READ_DESIGN=vxu_top READ_NETLIST=$(TOP_HANDOFF)/vxu_top.v READ_SPEF=$(TOP_HANDOFF)/vxu_top_$$name.spef \
	  READ_SDC=$(TOP_HANDOFF)/vxu_top_$$mode.sdc READ_BLOCK=vxu_tile,$(TILE_HANDOFF)/vxu_tile)
	{ printf 'session\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; cat $(TILE)/handoff/*/*/*/summary.tsv; } > $@

# TOP
TOP_DATABASE := $(TOP_RESULTS)/6_final.odb

$(TOP_HANDOFF)/vxu_top.gds: $(TOP)/vxu_top.gds
	mkdir -p $(@D)
	cp $< $@

# Netlists
TOP_NETLIST_INPUTS = $(TOP_DATABASE) $(HANDOFF_SCRIPT)

$(TOP)/stamps/handoff_netlist: $(TOP_NETLIST_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST_INPUTS))

$(TOP_HANDOFF)/vxu_top.v: $(TOP)/stamps/handoff_netlist
	$(call handoff_netlists,$(TOP_DATABASE),$(@D),vxu_top,$(TOP)/handoff/netlist.log)

$(TOP_HANDOFF)/vxu_top_physical.v: $(TOP_HANDOFF)/vxu_top.v ;

# Parasitics
TOP_SPEF_INPUTS = $(TOP_DATABASE) $(HANDOFF_SCRIPT) $(HANDOFF_RULES)

$(TOP)/stamps/handoff_spef: $(TOP_SPEF_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SPEF_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/vxu_top_SS.spef: $(TOP)/stamps/handoff_spef
	$(call handoff_parasitics,$(TOP_DATABASE),$(@D),vxu_top,$(TOP)/handoff)

$(TOP_HANDOFF)/vxu_top_TT.spef $(TOP_HANDOFF)/vxu_top_FF.spef: $(TOP_HANDOFF)/vxu_top_SS.spef ;

# Constraints of each mode, as the chip reads them, with the tiles timed by the views that the top was built with
TOP_TILE_LIBS = $(foreach corner,SS TT FF,$(TILE_VIEWS)/vxu_tile_$(corner).lib)
TOP_SDC_INPUTS = $(TOP_DATABASE) $(HANDOFF_SCRIPT) constraints/vxu_top_func.sdc constraints/vxu_top_shift.sdc \
	$(foreach corner,SS TT FF,$(TOP_HANDOFF)/vxu_top_$(corner).spef) $(TOP_TILE_LIBS)

$(TOP)/stamps/handoff_sdc: $(TOP_SDC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_SDC_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/vxu_top_func.sdc: $(TOP)/stamps/handoff_sdc
	$(call handoff_constraints,$(TOP_CONFIG),$(TOP),$(TOP_DATABASE),$(@D),vxu_top,$(TOP)/handoff,$(TILE_VIEWS)/vxu_tile)

$(TOP_HANDOFF)/vxu_top_shift.sdc: $(TOP_HANDOFF)/vxu_top_func.sdc ;

# Timing models one corner a session, from the flow's constraints without the driving cells, and the abstract
TOP_VIEW_INPUTS = $(TOP_DATABASE) constraints/vxu_top_flow.sdc flow/common/write_views.tcl $(TOP_TILE_LIBS) \
	$(foreach corner,SS TT FF,$(TOP_HANDOFF)/vxu_top_$(corner).spef)

$(TOP)/stamps/handoff_views: $(TOP_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_VIEW_INPUTS),$(HANDOFF_CORNERS))

$(TOP_HANDOFF)/vxu_top.lef: $(TOP)/stamps/handoff_views
	mkdir -p $(@D) $(TOP)/handoff
	sed '/^set_driving_cell/d' constraints/vxu_top_flow.sdc > $(TOP)/handoff/vxu_top_views.sdc
	$(call corner_libs,$(TOP_CONFIG),$(TOP),$(TILE_VIEWS)/vxu_tile); \
	for name in $(HANDOFF_CORNERS); do \
	  libs=LIBS_$$name; \
	  DATABASE=$(TOP_DATABASE) SPEF=$(@D)/vxu_top_$$name.spef SDC=$(TOP)/handoff/vxu_top_views.sdc \
	  LIBS="$${!libs}" LIBERTY=$(@D)/vxu_top_$$name.lib LIBRARY=vxu_top_$$name \
	  $(call pnr_script,flow/common/write_views.tcl,$(TOP)/handoff/lib_$$name.log); \
	done
	DATABASE=$(TOP_DATABASE) LEF=$@ $(call pnr_script,flow/common/write_views.tcl,$(TOP)/handoff/lef.log)

$(TOP_HANDOFF)/vxu_top_SS.lib $(TOP_HANDOFF)/vxu_top_TT.lib $(TOP_HANDOFF)/vxu_top_FF.lib: $(TOP_HANDOFF)/vxu_top.lef ;

# Read-back of the top alone, with the tiles by their Liberty
TOP_READ_INPUTS = $(READ_SCRIPT) $(addprefix $(TOP_HANDOFF)/vxu_top,$(HANDOFF_TIMING_VIEWS)) $(TOP_TILE_LIBS)

$(TOP)/stamps/handoff_read: $(TOP_READ_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_READ_INPUTS),$(HANDOFF_CORNERS))

$(TOP)/handoff/read_back.tsv: $(TOP)/stamps/handoff_read
	rm -f $@
	$(call read_back,$(TOP_CONFIG),$(TOP),vxu_top alone,$(TOP)/handoff/alone,\
	  READ_DESIGN=vxu_top READ_NETLIST=$(TOP_HANDOFF)/vxu_top.v READ_SPEF=$(TOP_HANDOFF)/vxu_top_$$name.spef \
	  READ_SDC=$(TOP_HANDOFF)/vxu_top_$$mode.sdc READ_OWN_LIB=$(TOP_HANDOFF)/vxu_top_$$name.lib \
	  READ_BLOCK=vxu_tile,$(TILE_VIEWS)/vxu_tile)
	{ printf 'session\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; cat $(TOP)/handoff/alone/*/*/summary.tsv; } > $@
