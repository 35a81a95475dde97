read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]

# BUMP GRID
# Bumps of 16 um stand on a 50 um grid centred on the die, VDD and VSS alternating in both directions.
set pitch [ord::microns_to_dbu 50]
set half_size [ord::microns_to_dbu 8]
set columns [expr {([$die dx] - 2 * $half_size) / $pitch + 1}]
set rows [expr {([$die dy] - 2 * $half_size) / $pitch + 1}]
set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]

# STRAPS OF EACH NET
proc straps {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# SOURCE POINTS
# Each bump feeds its own net where that net's M9 and M8 straps cross inside the bump's footprint.
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach vertical [straps $net M9] {
      set strap_x [expr {([lindex $vertical 0] + [lindex $vertical 2]) / 2}]
      if {abs($strap_x - $x) > $half_size} continue
      foreach horizontal [straps $net M8] {
        set strap_y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
        if {abs($strap_y - $y) > $half_size} continue
        if {$strap_y < [lindex $vertical 1] || $strap_y > [lindex $vertical 3]} continue
        if {$strap_x < [lindex $horizontal 0] || $strap_x > [lindex $horizontal 2]} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $strap_y]]
        incr found
      }
    }
    if {$found == 0} {
      error "bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] finds no $net strap crossing"
    }
  }
}

# SIGN-OFF SOURCES
set out [open $::env(SOURCES) w]
puts $out "# Written by flow/vxu_top/bumps.tcl (make top-sources) from the straps of the top's floorplan."
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $out
puts "$columns x $rows bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"
