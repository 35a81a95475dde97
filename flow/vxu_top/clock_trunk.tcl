# CLOCK WIRE ESTIMATE
# Without extraction rules the estimates price the tree's own wires at the platform's clock figure, and the top's
# registers then came out 30 ps earlier once routed than the tree had balanced them. With the rules loaded the
# estimates follow extraction, for the tree and for the repair behind it.
set_extraction_rules_file $::env(RCX_RULES)

# The flow clears CORE_MARGIN after the floorplan step, so it is read back from the core's inset.
set block [ord::get_db_block]
set ::env(CORE_MARGIN) [ord::dbu_to_microns [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]]
source $::env(TOP_FLOW_DIR)/outline.tcl

proc dbu {nanometres} { ord::microns_to_dbu [expr {$nanometres / 1000.0}] }

# Puts an instance on the row and site nearest to x and y (in nm) and holds it there.
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [dbu $x]
  set y [dbu $y]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row]
    }
  }
  if {$nearest eq ""} {
    error "no row for [$inst getName]"
  }
  set row [lindex $nearest 1]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + ($x - $origin) / $site * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Places one trunk buffer driving a new net from INPUT, and returns that net. The buffer is kept from the tree
# builder and from repair, so the trunk stays as drawn.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_on_row $inst $x $y
  set_dont_touch [get_cells $name]
  return $output
}

# LANES
# Each tile's clock pin lies at the middle of its west edge, so the lane of column c runs down the channel west of
# the column (the west band for column 0), and its tap stands in the gap between the rows, level with neither tile.
set lanes {}
for {set column 0} {$column < 4} {incr column} {
  set tile_x [lindex [dict get $tile_origin [expr {2 * $column}]] 0]
  if {$column == 0} {
    lappend lanes [expr {($margin + $tile_x) / 2}]
  } else {
    lappend lanes [expr {$tile_x - $channel_x / 2}]
  }
}
set row_gap_y [expr {$tile_y0 + $height_nm + $channel_y / 2}]
set trunk_y [expr {($tiles_y1 + $die_y1 - $margin) / 2}]

# TRUNK
# The root stands midway between the outer lanes, so the two branches and the four lanes below them are of equal
# length. clk enters at the middle of the north edge, which puts the root about 58 um west of the pin.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]

set root_x [expr {([lindex $lanes 0] + [lindex $lanes 3]) / 2}]
set root [clock_buffer clock_root BUFx16f_ASAP7_75t_L $clock_net $root_x $trunk_y]

set branches {}
set taps {}
foreach side {west east} first {0 2} {
  set lane_a [lindex $lanes $first]
  set lane_b [lindex $lanes [expr {$first + 1}]]
  set branch [clock_buffer clock_branch_$side BUFx16f_ASAP7_75t_L $root [expr {($lane_a + $lane_b) / 2}] $trunk_y]
  lappend branches $branch
  foreach column [list $first [expr {$first + 1}]] {
    lappend taps [clock_buffer clock_lane_$column BUFx12f_ASAP7_75t_L $branch [lindex $lanes $column] $row_gap_y]
  }
}

# OPERAND STAGE GATES
# The gates of the operand registers take their enable from iss_valid, 300 ps into the cycle, and their own clock
# runs well ahead of the registers'. Each gate stands at the end of its registers nearest the issue pins, level with
# their middle, and is held there, so that the enable's wire is no longer than the registers' span requires.
set issue_x [expr {[lindex [dict get $tile_origin 4] 0] - $channel_x / 2}]
set gates 0
foreach cell [get_fanout -from [get_ports iss_valid] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
  set boxes {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  set to_nm [expr {1000.0 / [ord::microns_to_dbu 1]}]
  set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] * $to_nm}]
  set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] * $to_nm}]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set gate_x [expr {min(max($issue_x, $x_min), $x_max)}]
  set gate_y [expr {($y_min + $y_max) / 2 * $to_nm}]
  place_on_row $inst $gate_x $gate_y
  incr gates
}
puts "$gates operand stage gates placed towards the issue pins"

# SINKS
# Tiles, clock gates and the top's own registers go to the lane nearest their clock pin, and the east band to the
# last one.
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {round([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] * 1000)}]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $lanes $column]) < abs($x - [lindex $lanes $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "clock lanes at [microns {*}$lanes] um, row gap at [microns $row_gap_y] um, sinks per lane $counts"

# TRUNK NETS
# The tree builder balances everything below the lanes, the gated branches and the tiles' own insertion delay
# included, and leaves the nets above them alone.
foreach net [list $clock_net $root {*}$branches] {
  set_dont_touch [get_nets [$net getName]]
}
