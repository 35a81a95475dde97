# SPARE CELL CHECKS
# Each level's final DEF against its placement record, with the distance limit of its level: 15 um in the tile and
# 20 um in the tops.
SPARE_CHECKS := $(BUILD)/spare_cells
SPARE_PROBE  := $(BUILD)/spare_probe
TILE_SPARE_RECORD := $(TILE_SPARE)/orfs/reports/asap7/vxu_tile/base/3_spare_cells.txt
TOP_SPARE_RECORD  := $(TOP_SPARE)/orfs/reports/asap7/vxu_top/base/3_spare_cells.txt
TOP4_SPARE_RECORD := $(TOP4_SPARE)/orfs/reports/asap7/vxu_top4/base/3_spare_cells.txt

# $(call spare_cells,LEFS,DEF,PREFIX,LIMIT_UM,RECORD,REPORT)
spare_cells = LEFS="$(1)" DEF=$(2) SPARES=$(3) LIMIT=$(4) PLACED=$(5) REPORT=$(6) \
	openroad -exit -no_splash -no_init -threads 1 scripts/spare_cells.tcl

.PHONY: tile-spare-cells top-spare-cells top4-spare-cells spare-cells-probe

tile-spare-cells: $(TILE_SPARE)/vxu_tile_final.def
	mkdir -p $(SPARE_CHECKS)
	$(call spare_cells,$(ASAP7_LEFS),$<,spare_tile,15,$(TILE_SPARE_RECORD),$(SPARE_CHECKS)/vxu_tile_spare.txt)

top-spare-cells: $(TOP_SPARE)/vxu_top_final.def
	mkdir -p $(SPARE_CHECKS)
	$(call spare_cells,$(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef,$<,spare_top,20,$(TOP_SPARE_RECORD),$(SPARE_CHECKS)/vxu_top_spare.txt)

top4-spare-cells: $(TOP4_SPARE)/vxu_top4_final.def
	mkdir -p $(SPARE_CHECKS)
	$(call spare_cells,$(ASAP7_LEFS) $(TILE_SPARE_VIEWS)/vxu_tile.lef,$<,spare_top,20,$(TOP4_SPARE_RECORD),$(SPARE_CHECKS)/vxu_top4_spare.txt)

# BAD COPIES OF THE TILE
# Each copy must fail on its own check and the rewritten copy must pass. The check's output is kept beside each copy.
SPARE_PROBE_CASES := unchanged:PASS cluster_removed:clusters input_floating:spare_inputs scan_chain:spare_scan

spare-cells-probe: $(TILE_SPARE)/vxu_tile_final.def scripts/spare_probe.tcl scripts/spare_cells.tcl
	mkdir -p $(SPARE_PROBE)
	failed=0; \
	for entry in $(SPARE_PROBE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry##*:}; \
	  LEFS="$(ASAP7_LEFS)" DEF=$< SPARES=spare_tile CASE=$$case OUT=$(SPARE_PROBE)/$$case.def \
	    openroad -exit -no_splash -no_init -threads 1 scripts/spare_probe.tcl > $(SPARE_PROBE)/$$case.probe.log 2>&1 \
	    || { tail -5 $(SPARE_PROBE)/$$case.probe.log; exit 1; }; \
	  $(call spare_cells,$(ASAP7_LEFS),$(SPARE_PROBE)/$$case.def,spare_tile,15,$(TILE_SPARE_RECORD),$(SPARE_PROBE)/$$case.txt) \
	    > $(SPARE_PROBE)/$$case.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SPARE_PROBE)/$$case.log | sed "s/^/$$case: /"; \
	  if [ $$expected = PASS ]; then \
	    [ $$status -eq 0 ] || { echo "FAIL probe $$case: the check failed on an unchanged copy"; failed=1; }; \
	  elif [ $$status -eq 0 ]; then \
	    echo "FAIL probe $$case: the check passed a bad copy"; failed=1; \
	  elif ! grep -q "^FAIL $$expected " $(SPARE_PROBE)/$$case.log; then \
	    echo "FAIL probe $$case: failed without FAIL $$expected"; failed=1; \
	  else \
	    echo "PASS probe $$case: FAIL $$expected"; \
	  fi; \
	done; \
	exit $$failed

# SPARE FLOP CLOCKS
# The landing flow check takes a register whose clock pin a tie cell holds as a spare flop only when its outputs drive
# no net. Its constraints item must pass on the unchanged copy and fail on a spare flop whose clock pin floats and on
# a design register whose clock pin was moved onto a spare cluster's tie net. The copies have no flow reports, so the
# check's other items are not read here.
TIED_CLOCK_PROBE := $(BUILD)/tied_clock_probe
TIED_CLOCK_PROBE_CASES := unchanged:PASS clock_floating:FAIL design_clock_tied:FAIL

.PHONY: tied-clock-probe
tied-clock-probe: $(TILE_SPARE)/vxu_tile_final.def scripts/spare_probe.tcl scripts/check_flow.tcl scripts/tied_clock.tcl
	rm -rf $(TIED_CLOCK_PROBE)
	mkdir -p $(TIED_CLOCK_PROBE)
	: > $(TIED_CLOCK_PROBE)/no_findings.txt
	libs="$$($(call orfs_value,$(TILE_SPARE_CONFIG),$(TILE_SPARE),LIB_FILES))"; \
	[ -n "$$libs" ] || { echo "FAIL tied-clock probe: no Liberty files from the tile's flow"; exit 1; }; \
	failed=0; \
	for entry in $(TIED_CLOCK_PROBE_CASES); do \
	  case=$${entry%%:*}; expected=$${entry##*:}; \
	  LEFS="$(ASAP7_LEFS)" DEF=$< SPARES=spare_tile CASE=$$case OUT=$(TIED_CLOCK_PROBE)/$$case.def \
	    openroad -exit -no_splash -no_init -threads 1 scripts/spare_probe.tcl > $(TIED_CLOCK_PROBE)/$$case.probe.log 2>&1 \
	    || { tail -5 $(TIED_CLOCK_PROBE)/$$case.probe.log; exit 1; }; \
	  LEVEL=vxu_tile STAGE=final DEF=$(TIED_CLOCK_PROBE)/$$case.def LEFS="$(ASAP7_LEFS)" SDC=constraints/vxu_tile_flow.sdc \
	    MACRO_ORIENTATION=R0 FINDINGS=$(TIED_CLOCK_PROBE)/no_findings.txt PENDING=signoff/pending LIBS="$$libs" \
	    openroad -exit -no_splash -no_init -threads 1 scripts/check_flow.tcl > $(TIED_CLOCK_PROBE)/$$case.log 2>&1; \
	  verdict="$$(grep -E '^(PASS|FAIL) +constrained ' $(TIED_CLOCK_PROBE)/$$case.log)"; \
	  echo "$$case: $${verdict:-no constrained line}"; \
	  if [ -z "$$verdict" ]; then \
	    echo "FAIL probe $$case: the check printed no constrained line, see $(TIED_CLOCK_PROBE)/$$case.log"; failed=1; \
	  elif [[ "$$verdict" != $$expected* ]]; then \
	    echo "FAIL probe $$case: constrained gave $${verdict%% *}, $$expected expected"; failed=1; \
	  else \
	    echo "PASS probe $$case: constrained $$expected"; \
	  fi; \
	done; \
	exit $$failed
