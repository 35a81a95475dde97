# SPARE CELLS
# The mix follows the tile's own gates, at the drive strengths that it uses most: see the plan, section Spare cells.
set spare_prefix spare_tile
set spare_tie TIELOx1_ASAP7_75t_R
set spare_kinds {
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {buf BUFx2_ASAP7_75t_R 2}
  {aoi22 AOI22x1_ASAP7_75t_R 1}
  {oai22 OAI22x1_ASAP7_75t_R 1}
  {xor2 XOR2x2_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 1}
}
set spare_radius 13.5
source flow/common/spare_cells.tcl
source flow/common/spare_fix.tcl
