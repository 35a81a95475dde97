# FLOW CHECKS
# Each level is checked at the stage that its flow reaches in CI: placed, cts, grt or final. Raise the stage here
# when the level's CI target reaches further.
TILE_STAGE ?= final
TOP_STAGE  ?= final

stage_database.placed = 3_place.odb
stage_database.cts    = 4_cts.odb
stage_database.grt    = 5_1_grt.odb
stage_database.final  = 6_final.odb

# $(call orfs_folder,BUILD_DIR,DESIGN,KIND) is the layout flow's logs or reports folder of one level.
orfs_folder = $(1)/orfs/$(3)/asap7/$(2)/base

# $(call check_flow,CONFIG,BUILD_DIR,DESIGN,STAGE,LEFS,SDC,MACRO_ORIENTATION) checks the level's DEF of STAGE and
# the flow's logs up to it.
define check_flow
mkdir -p $(2)/flow_check
python3 tools/flow_logs.py --stage $(4) --logs $(call orfs_folder,$(2),$(3),logs) \
  --reports $(call orfs_folder,$(2),$(3),reports) --synthesis-log $(2)/synth/synth.log > $(2)/flow_check/findings.txt
LEVEL=$(3) STAGE=$(4) DEF=$(2)/$(3)_$(4).def LEFS="$(5)" SDC=$(6) MACRO_ORIENTATION=$(7) \
  FINDINGS=$(2)/flow_check/findings.txt PENDING=signoff/pending \
  LIBS="$$($(call orfs_value,$(1),$(2),LIB_FILES))" \
  openroad -exit -no_splash -no_init -threads 1 scripts/check_flow.tcl > $(2)/flow_check/check.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|     #|Warning: There)| check\(s\) failed$$' $(2)/flow_check/check.log; \
  grep -q ' check(s) failed$$' $(2)/flow_check/check.log || { tail -20 $(2)/flow_check/check.log; exit 1; }; \
  exit $$status
endef

.PHONY: tile-flow-check top-flow-check respin-flow-check top4-flow-check

tile-flow-check: $(TILE)/vxu_tile_$(TILE_STAGE).def
	$(call check_flow,$(TILE_CONFIG),$(TILE),vxu_tile,$(TILE_STAGE),$(ASAP7_LEFS),constraints/vxu_tile_flow.sdc,R0)

top-flow-check: $(TOP)/vxu_top_$(TOP_STAGE).def
	$(call check_flow,$(TOP_CONFIG),$(TOP),vxu_top,$(TOP_STAGE),$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef,constraints/vxu_top_flow.sdc,R0)

respin-flow-check: $(RESPIN)/vxu_top_final.def
	$(call check_flow,$(RESPIN_CONFIG),$(RESPIN),vxu_top,final,$(ASAP7_LEFS) $(TILE_VIEWS)/vxu_tile.lef,constraints/vxu_top_flow.sdc,R0)

top4-flow-check: $(TOP4)/vxu_top4_final.def
	$(call check_flow,$(TOP4_CONFIG),$(TOP4),vxu_top4,final,$(TOP4_LEFS),constraints/vxu_top4_flow.sdc,R0)

.PHONY: tile-spare-flow-check top-spare-flow-check top4-spare-flow-check

tile-spare-flow-check: $(TILE_SPARE)/vxu_tile_final.def
	$(call check_flow,$(TILE_SPARE_CONFIG),$(TILE_SPARE),vxu_tile,final,$(ASAP7_LEFS),constraints/vxu_tile_flow.sdc,R0)

top-spare-flow-check: $(TOP_SPARE)/vxu_top_final.def
	$(call check_flow,$(TOP_SPARE_CONFIG),$(TOP_SPARE),vxu_top,final,$(TOP_SPARE_LEFS),constraints/vxu_top4_flow.sdc,R0)

top4-spare-flow-check: $(TOP4_SPARE)/vxu_top4_final.def
	$(call check_flow,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE),vxu_top4,final,$(TOP4_SPARE_LEFS),constraints/vxu_top4_flow.sdc,R0)

.PHONY: top-port-flow-check top4-port-flow-check

top-port-flow-check: $(TOP_PORT)/vxu_top_final.def
	$(call check_flow,$(TOP_PORT_CONFIG),$(TOP_PORT),vxu_top,final,$(TOP_PORT_LEFS),constraints/vxu_top4_flow.sdc,R0)

top4-port-flow-check: $(TOP4_PORT)/vxu_top4_final.def
	$(call check_flow,$(TOP4_PORT_CONFIG),$(TOP4_PORT),vxu_top4,final,$(TOP4_PORT_LEFS),constraints/vxu_top4_flow.sdc,R0)
