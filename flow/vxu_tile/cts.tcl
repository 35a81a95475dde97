# CLOCK BUFFERS OUT OF HOT BINS
# A clock buffer draws current every cycle, and the tree builder puts each one amid its registers, which in the
# north band and at the inner edge of the east multiplier group is where the logic already draws most. Every tree
# buffer that sits in a hot bin of the power map goes to the nearest point at least 0.5 um inside a neighbouring bin
# that is not hot, and never into the keep-out. No move is longer than one bin, so the leaf wires change little.
source scripts/power_density.tcl
set bin_size 5.4
set_virus_activity
set hot [hot_bins [power_bins $bin_size] $bin_size]

set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set step [ord::microns_to_dbu $bin_size]
set margin [ord::microns_to_dbu 0.5]
set columns [expr { ([$core dx] + $step - 1) / $step }]
set rows [expr { ([$core dy] + $step - 1) / $step }]
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || ![drives_clock $inst] } { continue }
  set key [bin_of $inst $core $step]
  if { [lsearch -exact $hot $key] < 0 } { continue }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach { dx dy } { -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1 } {
    set column [expr { [lindex $key 0] + $dx }]
    set row [expr { [lindex $key 1] + $dy }]
    if { $column < 0 || $row < 0 || $column >= $columns || $row >= $rows } { continue }
    if { [lsearch -exact $hot "$column $row"] >= 0 } { continue }
    set x0 [expr { [$core xMin] + $column * $step + $margin }]
    set y0 [expr { [$core yMin] + $row * $step + $margin }]
    set x1 [expr { min([$core xMax], $x0 - $margin + $step) - $margin }]
    set y1 [expr { min([$core yMax], $y0 - $margin + $step) - $margin }]
    set target_x [expr { min(max($x, $x0), $x1) }]
    set target_y [expr { min(max($y, $y0), $y1) }]
    if { $target_x > [$keepout xMin] - $margin && $target_x < [$keepout xMax] + $margin
         && $target_y > [$keepout yMin] - $margin && $target_y < [$keepout yMax] + $margin } { continue }
    set distance [expr { abs($target_x - $x) + abs($target_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $target_x $target_y] }
  }
  if { $best eq "" } { incr kept; continue }
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr { $left + [lindex $best 1] - $x }] [expr { $bottom + [lindex $best 2] - $y }]
  incr moved
}
utl::info FLW 930 "Moved $moved clock buffers out of [llength $hot] hot bins, $kept left where no neighbour is cooler."
detailed_placement

# DENSE MESH FROM THE POWER MAP
# The grid is built again with the extra straps over the hot bins. It is done here and not at the floorplan,
# because the placer answers the grid: a strap list generated from one placed run moved the cells of the next run
# enough to change the list again. No wire is routed yet, and the grid generator makes the same straps and vias
# as at the floorplan.
lassign [dense_straps $hot $bin_size] dense_m5_offsets dense_m6_offsets
pdngen -ripup
pdngen -reset
source flow/vxu_tile/pdn.tcl
pdngen
source flow/vxu_tile/pdn_finish.tcl
utl::info FLW 932 "Dense mesh: M5 pairs at $dense_m5_offsets, M6 pairs at $dense_m6_offsets um from the core origin."

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again now that the tree exists, so that every port delay counts from the mean clock arrival.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper

# THRESHOLD RECOVERY
# Repair behind the tree turns about 7% of the cells to SLVT. Recovery takes the share back to 30%, and sizing and
# buffering alone win back what that costs.
set slvt_target 0.30
source flow/common/threshold_recovery.tcl
repair_timing_helper -skip_vt_swap

detailed_placement
check_placement -verbose
