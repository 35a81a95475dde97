# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder of
# BUILD_DIR/equiv, with its inputs in in/.
EQUIV_BUDGET_S ?= 1200
EQUIV_THREADS  ?= $(FLOW_THREADS)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# $(call prove,CONFIG,BUILD_DIR,TOP,FILES,DATABASE,CLOCKS[,BOX]) proves the netlist of DATABASE equal to the RTL in
# FILES, with the module BOX compared at its pins.
define prove
rm -rf $(2)/equiv
mkdir -p $(2)/equiv/in
DATABASE=$(5) NETLIST=$(2)/$(3)_netlist.v CHECKED=$(2)/equiv/in/net.v \
$(call pnr_script,tools/equiv_netlist.tcl,$(2)/equiv/netlist.log)
libs="$$($(call orfs_value,$(1),$(2),LIB_FILES) | tr ' ' '\n' | grep -v '^$$' $(if $(7),| grep -v '/$(7)_[^/]*\.lib$$'))"; \
libs="$$(realpath $$libs)"; \
$(SYNTH) ref --top $(3) $$(printf -- '--lib %s ' $$libs) $(if $(7),--blackbox $(7)) --remove-port scan_out \
  --findings $(2)/equiv/in/findings.txt -o $(2)/equiv/in/ref.v $(4) > $(2)/equiv/ref.log 2>&1 \
  || { tail -20 $(2)/equiv/ref.log; exit 1; }; \
sed -e "s|@TOP@|$(3)|g" -e "s|@LIBERTY@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(6))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml.in > $(2)/equiv/job.yaml
cp -r $(2)/synth/stages $(2)/equiv/in/stages
$(if $(7),for stage in $(2)/equiv/in/stages/*.v; do cat $(2)/equiv/in/ref.v.boxes >> $$stage; done)
cd "$$(realpath $(2)/equiv)" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; }; \
grep -h 'Verdict:' run.log | sed 's/^.*Verdict: //' | cut -c1-300; \
[ "$$status" -eq 0 ] || { echo "$(3): the equivalence check ended with exit $$status, see $(2)/equiv/run.log"; exit 1; }
endef

# TILE
# The last netlist of a level is that of the stage in TILE_STAGE or TOP_STAGE, built with its DEF.
TILE_EQUIV_DATABASE ?= $(TILE_RESULTS)/$(stage_database.$(TILE_STAGE))

.PHONY: tile-equiv top-equiv

tile-equiv: $(TILE)/vxu_tile_$(TILE_STAGE).def $(TILE)/synth/vxu_tile.v
	$(call prove,$(TILE_CONFIG),$(TILE),vxu_tile,$(TILE_RTL),$(TILE_EQUIV_DATABASE),clk)

# TOP
# The reference reads the whole design and keeps the tile as a box. The top's stages were synthesized against the
# tile's Liberty view, so the box's ports are added to their copies, or the checker cannot read them as hints.
TOP_DESIGN          ?= designs/vxu_top.json
TOP_EQUIV_FILES      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_EQUIV_DATABASE  ?= $(TOP_RESULTS)/$(stage_database.$(TOP_STAGE))

top-equiv: $(TOP)/vxu_top_$(TOP_STAGE).def $(TOP)/synth/vxu_top.v
	$(call prove,$(TOP_CONFIG),$(TOP),vxu_top,$(TOP_EQUIV_FILES),$(TOP_EQUIV_DATABASE),clk s_axi_aclk,vxu_tile)

# ECO OF THE TOP
# The ECO database is proved against the patched RTL, with the patched copy's synthesis stages as hints.
TOP_ECO_EQUIV_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top_eco.json 2>/dev/null)

.PHONY: top-eco-equiv
top-eco-equiv: $(TOP_ECO)/vxu_top_final.def $(TOP_ECO)/synth/vxu_top.v
	$(call prove,$(TOP_CONFIG),$(TOP_ECO),vxu_top,$(TOP_ECO_EQUIV_FILES),$(TOP_ECO_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

# RESPIN OF THE TOP
# The respin is proved against the same patched RTL, with the same synthesis stages as hints.
.PHONY: respin-equiv
respin-equiv: $(RESPIN)/vxu_top_final.def $(RESPIN)/synth/vxu_top.v
	$(call prove,$(RESPIN_CONFIG),$(RESPIN),vxu_top,$(TOP_ECO_EQUIV_FILES),$(RESPIN_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

# FOUR-TILE DERIVATIVE
# The derivative is proved against its own patched copy, with its synthesis stages as hints.
TOP4_EQUIV_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top4.json 2>/dev/null)

.PHONY: top4-equiv
top4-equiv: $(TOP4)/vxu_top4_final.def $(TOP4_NETLIST)
	$(call prove,$(TOP4_CONFIG),$(TOP4),vxu_top4,$(TOP4_EQUIV_FILES),$(TOP4_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

# SPARE LEVELS
# The spare tile is proved against the released RTL, and the spare tops against the patched copies that they are
# built from.
.PHONY: tile-spare-equiv top-spare-equiv top4-spare-equiv
tile-spare-equiv: $(TILE_SPARE)/vxu_tile_final.def $(TILE_SPARE)/synth/vxu_tile.v
	$(call prove,$(TILE_SPARE_CONFIG),$(TILE_SPARE),vxu_tile,$(TILE_RTL),$(TILE_SPARE_RESULTS)/6_final.odb,clk)

top-spare-equiv: $(TOP_SPARE)/vxu_top_final.def $(TOP_SPARE_NETLIST)
	$(call prove,$(TOP_SPARE_CONFIG),$(TOP_SPARE),vxu_top,$(TOP_ECO_EQUIV_FILES),$(TOP_SPARE_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

top4-spare-equiv: $(TOP4_SPARE)/vxu_top4_final.def $(TOP4_SPARE_NETLIST)
	$(call prove,$(TOP4_SPARE_CONFIG),$(TOP4_SPARE),vxu_top4,$(TOP4_EQUIV_FILES),$(TOP4_SPARE_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

# RELEASE 1.7 TOPS
# The tops of release 1.7 are proved against their own patched copies, the latch of the register port included.
TOP_PORT_EQUIV_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top_port.json 2>/dev/null)
TOP4_PORT_EQUIV_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/vxu_top4_port.json 2>/dev/null)

.PHONY: top-port-equiv top4-port-equiv
top-port-equiv: $(TOP_PORT)/vxu_top_final.def $(TOP_PORT_NETLIST)
	$(call prove,$(TOP_PORT_CONFIG),$(TOP_PORT),vxu_top,$(TOP_PORT_EQUIV_FILES),$(TOP_PORT_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)

top4-port-equiv: $(TOP4_PORT)/vxu_top4_final.def $(TOP4_PORT_NETLIST)
	$(call prove,$(TOP4_PORT_CONFIG),$(TOP4_PORT),vxu_top4,$(TOP4_PORT_EQUIV_FILES),$(TOP4_PORT_RESULTS)/6_final.odb,clk s_axi_aclk,vxu_tile)
