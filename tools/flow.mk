# TOOLS
SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 6
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7

# ROUTER OPTIONS
# Options of laypnr beyond OpenROAD's own, which the layout settings and hooks read from these variables.
# ROUTER_CTS_SKEW_ARGS: clock_tree_synthesis -latency_as_skew builds a latency set on register clock pins as skew, and
# removes it from the constraints.
# ROUTER_HOLD_ARGS: repair_timing -hold_missed_only pads only the ends under the hold margin, where the default also
# pads ends that meet it, to keep slack in hand.
export ROUTER_CTS_SKEW_ARGS := -latency_as_skew
export ROUTER_HOLD_ARGS := -hold_missed_only

# STAGE INPUTS
# $(call content_stamp,STAMP,FILES[,SETTINGS]): rewrites STAMP only when the content of FILES or the SETTINGS words
# changed, so that a stage depending on STAMP restarts from what its inputs hold, never from their dates.
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# LAYOUT FLOW
# $(call orfs,CONFIG,BUILD_DIR) runs the layout flow's make on one level, with the router as its tool.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(abspath $(2))/orfs \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(FLOW_THREADS)

# $(call orfs_results,BUILD_DIR,DESIGN)
orfs_results = $(1)/orfs/results/asap7/$(2)/base

# $(call orfs_value,CONFIG,BUILD_DIR,VARIABLE[,MORE]) prints one variable of the layout flow, in a recipe.
orfs_value = $(call orfs,$(1),$(2)) $(4) print-$(3) | sed -n 's/^$(3): //p'

# $(call pnr_script,SCRIPT,LOG) runs a Tcl script of OpenROAD commands in the router; its settings come from the environment.
pnr_script = $(PNR) -exit -no_splash -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SYNTHESIS
# $(call synthesize,CONFIG,BUILD_DIR,TOP,FILES,SDC,KEEP,EFFORT) writes BUILD_DIR/synth/TOP.v and its reports.
define synthesize
mkdir -p $(2)/synth
SYNTH_TOP=$(3) SYNTH_OUT=$(2)/synth SYNTH_FILES="$(4)" SYNTH_SDC=$(5) SYNTH_KEEP="$(6)" SYNTH_EFFORT=$(7) \
SYNTH_THREADS=$(FLOW_THREADS) \
SYNTH_LIBS="$$($(call orfs_value,$(1),$(2),LIB_FILES))" \
SYNTH_DONT_USE="$$($(call orfs_value,$(1),$(2),DONT_USE_CELLS))" \
$(SYNTH) tools/synth.tcl > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]' $(2)/synth/synth.log
endef
