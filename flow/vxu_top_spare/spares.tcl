source $::env(TOP_FLOW_DIR)/repair.tcl

# SPARE CELLS
# The mix follows the top's own gates, at the drive strengths that it uses most: see the plan, section Spare cells.
set spare_prefix spare_top
set spare_tie TIELOx1_ASAP7_75t_R
set spare_kinds {
  {nand2 NAND2xp33_ASAP7_75t_R 2}
  {nor2 NOR2xp33_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {buf BUFx2_ASAP7_75t_R 2}
  {aoi22 AOI22xp5_ASAP7_75t_R 1}
  {oai22 OAI22xp5_ASAP7_75t_R 1}
  {xor2 XOR2xp5_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 1}
}
set spare_radius 16
set spare_rows 1

# The logic stays where placement left it, and clusters go only where a row has 6 um free. Legalized around the
# spares, the operand registers gave a clock tree of 392 nets against 270, and 1.0 mW more clock power under the
# virus. Held without that rule, clusters in the full north band were pushed up to 21 um from their sites.
set spare_fixed_logic 1
set spare_gap 6

# Clusters sited in the east band or the issue control region join its group (the level's configuration decides).
set spare_fence_groups [expr { [info exists ::env(SPARE_FENCE_GROUPS)] && $::env(SPARE_FENCE_GROUPS) }]
source flow/common/spare_cells.tcl

# The trunk then legalizes its held cells around the fixed spares.
source flow/common/spare_fix.tcl
