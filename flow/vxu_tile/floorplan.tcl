set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# MONITOR KEEP-OUT
# 12 x 12 um centred at 40% of the width and 55% of the height, for the thermal and process monitor.
set size [ord::microns_to_dbu 12.0]
set x0 [expr { [$die xMin] + round(0.40 * [$die dx]) - $size / 2 }]
set y0 [expr { [$die yMin] + round(0.55 * [$die dy]) - $size / 2 }]
set x1 [expr { $x0 + $size }]
set y1 [expr { $y0 + $size }]

set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
foreach name { M1 M2 M3 M4 } {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}
utl::info FLW 901 "Monitor keep-out at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) um."

# ROWS AROUND THE KEEP-OUT
# Rows are cut 0.2 um clear of the keep-out above and below, so that the M1 and M2 rails, which follow the rows,
# stop short of it. At its west and east sides they stop 0.8 um clear. Only M5 and M6 cross the keep-out, and with
# cells up to 0.2 um from its sides the global route overflowed on the horizontal layers in the gcells beside it.
set clearance [ord::microns_to_dbu 0.2]
set side_clearance [ord::microns_to_dbu 0.8]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $y0 - $clearance || [$box yMin] >= $y1 + $clearance } { continue }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set sites [$row getSiteCount]
  set orient [$row getOrient]
  set name [$row getName]
  set left_sites [expr { ($x0 - $side_clearance - $origin_x) / $pitch }]
  set right_start [expr { ($x1 + $side_clearance - $origin_x + $pitch - 1) / $pitch }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $pitch
  odb::dbRow_create $block ${name}_east $site [expr { $origin_x + $right_start * $pitch }] $origin_y $orient HORIZONTAL [expr { $sites - $right_start }] $pitch
}

# SCAN FLOPS
source flow/common/scan_swap.tcl
