source $::env(TOP4_FLOW_DIR)/outline.tcl

# TILES
set block [ord::get_db_block]
set tiles [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
  list $inst [[$inst getMaster] getName]
}] vxu_tile]
if {[llength $tiles] != $tile_count} {
  error "found [llength $tiles] vxu_tile instances, and the outline has room for $tile_count"
}

# PLACEMENT
# The generate index in the instance name is the tile number, which is its place in the row from the west.
foreach entry $tiles {
  set inst [lindex $entry 0]
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    error "tile [$inst getName] carries no tile number"
  }
  lassign [dict get $tile_origin $tile] x y
  place_macro -macro_name [$inst getName] -location [microns $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts "tile $tile [$inst getName] at [microns $x $y]"
}
