# ECO OF THE TOP
# Release 1.1 changes the register port under a core reset. The released sources and layout stay as they are: the
# RTL and bench changes are patches applied to a copy, and the layout change is a stage on the released database.
TOP_ECO          := $(BUILD)/vxu_top_eco
TOP_ECO_SRC      := $(TOP_ECO)/src
TOP_ECO_SIGNOFF  ?= signoff/vxu_top_eco.toml
TOP_ECO_RESULTS  := $(call orfs_results,$(TOP_ECO),vxu_top)
TOP_ECO_PATCHES  := $(wildcard eco/vxu_top_rtl.patch eco/vxu_top_tb.patch)
TOP_ECO_RTL      := $(patsubst rtl/%,$(TOP_ECO_SRC)/rtl/%,$(TOP_RTL))
TOP_RELEASED     := $(TOP_RESULTS)/6_final.odb

.PHONY: top-eco-src top-eco-synth top-eco-edits top-eco top-eco-final top-eco-gds top-eco-signoff top-eco-ci

top-eco-src: $(TOP_ECO)/stamps/src
top-eco-synth: $(TOP_ECO)/synth/vxu_top.v
top-eco-edits: $(TOP_ECO)/edits/edits.tcl
top-eco: $(TOP_ECO_RESULTS)/6_1_fill.odb
top-eco-final: $(TOP_ECO)/vxu_top_final.def
top-eco-gds: $(TOP_ECO)/vxu_top.gds

# Patched copy of the sources
TOP_ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.sv tb/* model/*)) $(TOP_ECO_PATCHES)

$(TOP_ECO)/stamps/src.inputs: $(TOP_ECO_SRC_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_SRC_INPUTS))

$(TOP_ECO)/stamps/src: $(TOP_ECO)/stamps/src.inputs
	rm -rf $(TOP_ECO_SRC)
	mkdir -p $(TOP_ECO_SRC)
	cp -r rtl tb model $(TOP_ECO_SRC)
	for patch in $(TOP_ECO_PATCHES); do patch -p1 -s -d $(TOP_ECO_SRC) < $$patch || exit 1; done
	touch $@

$(TOP_ECO_RTL): $(TOP_ECO)/stamps/src ;

# Synthesis of the patched RTL, with the release's script and settings
TOP_ECO_SYNTH_INPUTS = $(TOP_ECO_RTL) $(TILE_VIEWS)/vxu_tile_SS.lib tools/synth.tcl constraints/vxu_top_flow.sdc $(TOP_CONFIG)

$(TOP_ECO)/stamps/synth: $(TOP_ECO_SYNTH_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_SYNTH_INPUTS))

$(TOP_ECO)/synth/vxu_top.v: $(TOP_ECO)/stamps/synth
	$(call synthesize,$(TOP_CONFIG),$(TOP_ECO),vxu_top,$(TOP_ECO_RTL),constraints/vxu_top_flow.sdc,$(TOP_KEEP),$(TOP_EFFORT))

# Cones of the registers and outputs that the patch changes
TOP_ECO_EDIT_INPUTS = $(TOP)/synth/vxu_top.v $(TOP_ECO)/synth/vxu_top.v eco/changed_cones.py

$(TOP_ECO)/stamps/edits: $(TOP_ECO_EDIT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_EDIT_INPUTS))

$(TOP_ECO)/edits/edits.tcl: $(TOP_ECO)/stamps/edits
	mkdir -p $(@D)
	python3 eco/changed_cones.py --old $(TOP)/synth/vxu_top.v --new $(TOP_ECO)/synth/vxu_top.v --top vxu_top \
	  --liberty $$($(call orfs_value,$(TOP_CONFIG),$(TOP),LIB_FILES)) --block vxu_tile --out $@ --report $(@D)/report.txt

# ECO stage on the released routed database: the cones go in, dead gates go out, and only what changed is placed and
# routed, with every other cell locked.
TOP_ECO_INPUTS = $(TOP_RELEASED) $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/edits/edits.tcl eco/vxu_top_eco.tcl \
	$(TOP_CONFIG) $(TOP_BACKEND)

$(TOP_ECO)/stamps/eco: $(TOP_ECO_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO)/stamps/eco
	rm -rf $(TOP_ECO)/orfs
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RELEASED) $(TOP_ECO_RESULTS)/6_0_released.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_released.sdc
	$(call orfs,$(TOP_BACKEND),$(TOP_ECO)) RUN_SCRIPT=$(abspath eco/vxu_top_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_EDITS=$(abspath $(TOP_ECO)/edits/edits.tcl) run > $(TOP_ECO)/eco.log 2>&1 || { tail -20 $(TOP_ECO)/eco.log; exit 1; }
	grep -E "FLW-09(6[2-9]|7[0-3])" $(TOP_ECO)/eco.log
	test -f $(TOP_ECO_RESULTS)/6_1_fill.sdc || { tail -20 $(TOP_ECO)/eco.log; exit 1; }

# Final database, netlist, DEF and parasitics, and the GDS with the tiles merged in
$(TOP_ECO_RESULTS)/6_final.def: $(TOP_ECO_RESULTS)/6_1_fill.odb flow/vxu_top/final.tcl
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call orfs,$(TOP_BACKEND),$(TOP_ECO)) do-6_report

$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_final.v: $(TOP_ECO_RESULTS)/6_final.def ;

$(TOP_ECO)/vxu_top_final.def: $(TOP_ECO_RESULTS)/6_final.odb
	DATABASE=$< DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(TOP_ECO)/write_final_def.log)
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO)/vxu_top_final.v

$(TOP_ECO)/vxu_top.gds: $(TOP_ECO_RESULTS)/6_final.def $(TILE_GDS)
	$(call orfs,$(TOP_BACKEND),$(TOP_ECO)) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

# SIGN-OFF OF THE ECO
top-eco-signoff: $(TOP_ECO)/vxu_top_final.def $(TOP_ECO)/vxu_top.gds $(TOP_ECO)/stamps/src
	nice signoff run $(TOP_ECO_SIGNOFF) --out $(BUILD)/signoff/vxu_top_eco

# The project's own checks on the ECO layout, as on the released one
.PHONY: top-eco-flat-timing top-eco-slvt-share top-eco-four-state top-eco-ir top-eco-checks top-eco-image \
	top-eco-timing-excerpts

top-eco-flat-timing:
	LIBS_SS="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),WC_NLDM_LIB_FILES))" \
	LIBS_FF="$$($(call orfs_value,$(TOP_CONFIG),$(TOP),BC_NLDM_LIB_FILES))" \
	TOP_RUN=$(BUILD)/signoff/vxu_top_eco TILE_RUN=$(BUILD)/signoff/vxu_tile OUT=$(BUILD)/flat/eco \
	THREADS=$(FLAT_THREADS) scripts/flat_timing.sh

top-eco-slvt-share: $(TOP_ECO)/vxu_top_final.def
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< openroad -exit -no_splash -no_init -threads 1 scripts/slvt_share.tcl

top-eco-four-state: $(TOP_ECO)/stamps/src
	DESIGN=$(abspath designs/vxu_top_eco.json) BENCH_INCLUDE=$(abspath $(TOP_ECO_SRC)/tb) \
	OUT=$(abspath $(BUILD)/sim/four_state_eco) tools/sim/four_state.sh

top-eco-ir:
	python3 scripts/ir_map.py --run $(BUILD)/signoff/vxu_top_eco --tile-run $(BUILD)/signoff/vxu_tile \
	  --limits signoff/vxu_top.limits.toml --name vxu_top --images $(BUILD)/ir/eco

# Short timing excerpts of the tile's run, the ECO's run and its flat timing, for the run records
top-eco-timing-excerpts: top-eco-flat-timing
	python3 scripts/timing_excerpts.py --tile-run $(BUILD)/signoff/vxu_tile --top-run $(BUILD)/signoff/vxu_top_eco \
	  --top-name vxu_top_eco --flat $(BUILD)/flat/eco --title "Timing of the ECO's release run" \
	  --commit "$$(git rev-parse --short HEAD)" --out $(BUILD)/signoff/timing_excerpts_eco.rst

top-eco-checks: top-eco-flat-timing top-eco-slvt-share top-eco-four-state top-eco-scan top-eco-ir top-eco-handoff \
	top-eco-timing-excerpts

# Picture of the ECO layout, as of the released one
top-eco-image: $(TOP_ECO)/vxu_top_final.def flow/vxu_top/layout_image.tcl
	LEFS="$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef" DEF=$< PNG=$(abspath $(TOP_ECO)/vxu_top_routed.png).full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads 1 flow/vxu_top/layout_image.tcl \
	  > $(TOP_ECO)/image.log 2>&1
	convert $(TOP_ECO)/vxu_top_routed.png.full.png -colors 64 PNG8:$(TOP_ECO)/vxu_top_routed.png

# Scan shift of every chain of the ECO netlist. The ECO adds no register, so the chains are traced from the
# released flow's stitching logs.
.PHONY: top-eco-scan top-eco-handoff
top-eco-scan: $(TOP_ECO)/vxu_top_final.def
	TOP_NETLIST=$(abspath $(TOP_ECO)/vxu_top_final.v) SCAN_OUT=$(abspath $(BUILD)/sim/scan_vxu_top_eco) \
	  tools/sim/scan_shift.sh vxu_top

# Hand-off views of the ECO database, read back as the release's are
top-eco-handoff: $(TOP_ECO)/vxu_top_final.def $(TOP_ECO)/vxu_top.gds
	$(MAKE) --no-print-directory top-handoff TOP_HANDOFF_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb \
	  TOP_HANDOFF_NETLIST=$(TOP_ECO_RESULTS)/6_final.v TOP_HANDOFF_GDS=$(TOP_ECO)/vxu_top.gds \
	  TOP_HANDOFF=$(HANDOFF)/vxu_top_eco
