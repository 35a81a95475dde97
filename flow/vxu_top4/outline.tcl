# TILE SIZE
set lef_file [open $::env(TILE_LEF)]
set lef_text [read $lef_file]
close $lef_file
set macro_text [string range $lef_text [string first "MACRO vxu_tile" $lef_text] end]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $macro_text -> tile_width tile_height]} {
  error "no size of vxu_tile in $::env(TILE_LEF)"
}

# TILE COUNT
# The row holds every tile that the synthesized netlist instantiates.
set netlist_file [open $::env(TOP4_NETLIST)]
set tile_count [regexp -all -line {^\s*vxu_tile\s} [read $netlist_file]]
close $netlist_file
if {$tile_count < 1} {
  error "no vxu_tile instance in $::env(TOP4_NETLIST)"
}

# PLACEMENT GRID
# Tile origins stay on the site grid and on the tracks of the tile's own pin layers (M4 in y, M5 in x), so every tile
# pin lands on a track of the top. All lengths below are in nanometres.
set grid_x 432
set grid_y 2160
proc to_nm {microns} { expr {round($microns * 1000)} }
proc round_up {length grid} { expr {(($length + $grid - 1) / $grid) * $grid} }

set width_nm [to_nm $tile_width]
set height_nm [to_nm $tile_height]
set least_channel [to_nm $::env(TILE_CHANNEL)]
set most_channel [to_nm $::env(TILE_CHANNEL_MAX)]

# ONE ROW
set column_pitch [round_up [expr {$width_nm + $least_channel}] $grid_x]
set channel_x [expr {$column_pitch - $width_nm}]
if {$channel_x > $most_channel} {
  error "tile channels of $channel_x nm exceed $most_channel nm on this grid"
}

# BANDS
# The core starts one margin inside the die, and the west and south bands then round up to the grid.
set margin [to_nm $::env(CORE_MARGIN)]
set tile_x0 [round_up [expr {$margin + [to_nm $::env(WEST_BAND)]}] $grid_x]
set tile_y0 [round_up [expr {$margin + [to_nm $::env(SOUTH_BAND)]}] $grid_y]
set tiles_x1 [expr {$tile_x0 + ($tile_count - 1) * $column_pitch + $width_nm}]
set tiles_y1 [expr {$tile_y0 + $height_nm}]
set die_x1 [round_up [expr {$tiles_x1 + [to_nm $::env(EAST_BAND)] + $margin}] $grid_x]
set die_y1 [round_up [expr {$tiles_y1 + [to_nm $::env(NORTH_BAND)] + $margin}] $grid_y]

# TILE ORIGINS
set tile_origin {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  dict set tile_origin $tile [list [expr {$tile_x0 + $tile * $column_pitch}] $tile_y0]
}

proc microns {args} { lmap length $args { format %.3f [expr {$length / 1000.0}] } }
set die_area [microns 0 0 $die_x1 $die_y1]
set core_area [microns $margin $margin [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  puts [dict get [dict create die $die_area core $core_area] [lindex $argv 0]]
}
