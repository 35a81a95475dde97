# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUT AND MULTIPLIER AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set blockages [$block getBlockages]
if { [llength $blockages] != 1 } { utl::error FLW 920 "Expected the monitor keep-out as the only placement blockage, found [llength $blockages]." }
set keepout [[lindex $blockages 0] getBBox]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set keepout_x0 [expr { [ord::dbu_to_microns [$keepout xMin]] - $core_x }]
set keepout_x1 [expr { [ord::dbu_to_microns [$keepout xMax]] - $core_x }]
set keepout_y0 [expr { [ord::dbu_to_microns [$keepout yMin]] - $core_y }]
set keepout_y1 [expr { [ord::dbu_to_microns [$keepout yMax]] - $core_y }]

# The multiplier pieces are placed around the keep-out, within 20 um of it across and 12 um up and down.
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set multiplier_x0 [expr { max(0.0, $keepout_x0 - 20.0) }]
set multiplier_x1 [expr { min($core_width, $keepout_x1 + 20.0) }]
set multiplier_y0 [expr { max(0.0, $keepout_y0 - 12.0) }]
set multiplier_y1 [expr { min($core_height, $keepout_y1 + 12.0) }]

# CORE GRID
# The M6 straps are the supply pins of the tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# MULTIPLIER MESH
# Extra straps halfway between the regular ones halve the pitch over the multiplier, which draws most of the current.
set half [expr { $strap_pitch / 2 }]
set first_m5 [expr { 0.3 + $half + $strap_pitch * ceil(($multiplier_x0 - 0.3 - $half) / $strap_pitch) }]
set count_m5 [expr { int(floor(($multiplier_x1 - $first_m5) / $strap_pitch)) + 1 }]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $first_m5 -number_of_straps $count_m5
set first_m6 [expr { 0.513 + $half + $strap_pitch * ceil(($multiplier_y0 - 0.513 - $half) / $strap_pitch) }]
set count_m6 [expr { int(floor(($multiplier_y1 - $first_m6) / $strap_pitch)) + 1 }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $first_m6 -number_of_straps $count_m6

# KEEP-OUT FLANKS
# The M1 and M2 rails end where the rows were cut beside the keep-out. Each side needs a VDD and VSS pair of M5
# straps over the rails within 1.2 um of their ends, to join every cut rail to the mesh. Where a mesh pair already
# lies there it serves; otherwise a pair is added, moved outward clear of the mesh, because a strap whose vias would
# crowd a neighbour's is dropped without a warning.
set west_end 0.0
set east_end $core_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax] } { continue }
  if { [$box xMax] <= [$keepout xMin] } { set west_end [expr { max($west_end, [ord::dbu_to_microns [$box xMax]] - $core_x) }] }
  if { [$box xMin] >= [$keepout xMax] } { set east_end [expr { min($east_end, [ord::dbu_to_microns [$box xMin]] - $core_x) }] }
}

set mesh_m5 {}
for { set x 0.3 } { $x < $core_width } { set x [expr { $x + $strap_pitch }] } { lappend mesh_m5 $x }
for { set i 0 } { $i < $count_m5 } { incr i } { lappend mesh_m5 [expr { $first_m5 + $i * $strap_pitch }] }
set pair_width 0.312

proc add_flank { mesh low high start step width pitch } {
  foreach x $mesh {
    if { $x >= $low && $x + $width <= $high } { return }
  }
  set offset $start
  set crowded 1
  while { $crowded } {
    set crowded 0
    foreach x $mesh {
      if { abs($x - $offset) < $width + 0.8 } { set crowded 1 }
    }
    if { $crowded } { set offset [expr { $offset + $step }] }
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -number_of_straps 1 -offset $offset
}
add_flank $mesh_m5 [expr { $west_end - 1.2 }] [expr { $west_end - 0.05 }] [expr { $west_end - 0.1 - $pair_width }] -0.048 $pair_width $strap_pitch
add_flank $mesh_m5 [expr { $east_end + 0.05 }] [expr { $east_end + 1.2 }] [expr { $east_end + 0.1 }] 0.048 $pair_width $strap_pitch

# VIAS
add_pdn_connect -grid core -layers { M1 M2 }
add_pdn_connect -grid core -layers { M2 M5 }
add_pdn_connect -grid core -layers { M5 M6 }
