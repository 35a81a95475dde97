# M6 OVER THE KEEP-OUT
# The blockage that pdn.tcl put there only served to cut the straps.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ne "M6" } { continue }
  if { [$box yMin] != [$keepout yMin] || [$box yMax] != [$keepout yMax] } { continue }
  if { [$box xMin] > [$keepout xMin] || [$box xMax] < [$keepout xMax] } { continue }
  odb::dbObstruction_destroy $obstruction
  utl::info FLW 921 "Removed the M6 blockage over the keep-out after the grid."
}
