# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# KEEP-OUT
set block [ord::get_db_block]
set core [$block getCoreArea]
set blockages [$block getBlockages]
if { [llength $blockages] != 1 } { utl::error FLW 920 "Expected the monitor keep-out as the only placement blockage, found [llength $blockages]." }
set keepout [[lindex $blockages 0] getBBox]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# M6 OVER THE KEEP-OUT
# Over the keep-out M6 is the only horizontal layer left to the router, and the two strap pairs that crossed it
# took tracks that the signals beside the keep-out needed. An M6 blockage over the keep-out and the 0.8 um strips
# beside it where the rows stop, present only while the grid is built, makes the grid generator cut those straps
# and their pins there. pdn_finish.tcl removes it again for the signals. The M5 straps still cross the keep-out,
# for the monitor's supply.
set side [ord::microns_to_dbu 0.8]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M6] \
  [expr { [$keepout xMin] - $side }] [$keepout yMin] [expr { [$keepout xMax] + $side }] [$keepout yMax]

# CORE GRID
# The M6 straps are the supply pins of the tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# DENSE MESH
# Extra straps halfway between the regular ones halve the pitch over the bins that the placed tile's power map
# finds hot. There is no map at the floorplan, so the lists are empty there. cts.tcl sets them from the map and
# builds the grid again.
if { ![info exists dense_m5_offsets] } {
  set dense_m5_offsets {}
  set dense_m6_offsets {}
}
foreach offset $dense_m5_offsets {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1
}
foreach offset $dense_m6_offsets {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $offset -number_of_straps 1
}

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
lappend mesh_m5 {*}$dense_m5_offsets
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
