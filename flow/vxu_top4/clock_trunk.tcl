# CLOCK WIRE ESTIMATE
# The tree and the repairs behind it estimate wires with the extraction rules, so that the balance made here holds
# once the top is routed and extracted.
set_extraction_rules_file $::env(RCX_RULES)

# The flow clears CORE_MARGIN after the floorplan step, so it is read back from the core's inset.
set block [ord::get_db_block]
set ::env(CORE_MARGIN) [ord::dbu_to_microns [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]]
source $::env(TOP4_FLOW_DIR)/outline.tcl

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
# Each tile's clock pin lies at the middle of its west edge. Its lane buffer stands in the channel west of it (the
# west band for tile 0), level with the pin, and drives that pin alone, so that every tile sees the same trunk.
set lanes {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set tile_x [lindex [dict get $tile_origin $tile] 0]
  if {$tile == 0} {
    lappend lanes [expr {($margin + $tile_x) / 2}]
  } else {
    lappend lanes [expr {$tile_x - $channel_x / 2}]
  }
}
set tap_y [expr {$tile_y0 + $height_nm / 2}]
set trunk_y [expr {($tiles_y1 + $die_y1 - $margin) / 2}]

# TRUNK
# The root stands midway between the outer lanes and drives one branch for each half of the row, each midway between
# its lanes, so the branches and the lanes below them are of equal length.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]

set root_x [expr {([lindex $lanes 0] + [lindex $lanes end]) / 2}]
set root [clock_buffer clock_root BUFx16f_ASAP7_75t_L $clock_net $root_x $trunk_y]

set half [expr {$tile_count / 2}]
set branches {}
set lane_nets {}
foreach side {west east} first [list 0 $half] last [list [expr {$half - 1}] [expr {$tile_count - 1}]] {
  set branch_x [expr {([lindex $lanes $first] + [lindex $lanes $last]) / 2}]
  set branch [clock_buffer clock_branch_$side BUFx16f_ASAP7_75t_L $root $branch_x $trunk_y]
  lappend branches $branch
  for {set tile $first} {$tile <= $last} {incr tile} {
    lappend lane_nets [clock_buffer clock_lane_$tile BUFx12f_ASAP7_75t_L $branch [lindex $lanes $tile] $tap_y]
  }
}

# TOP TREE
# The top's own sinks hang on one tap in the channel at the middle of the row, 3 um above the lane buffer there, so
# that the tree builder balances all of them in one tree. With a lane for each tile and its neighbours, the lanes
# carried from 1 to 415 of these sinks, and their registers and the tiles ended up to 40 ps apart.
set middle_x [expr {[lindex [dict get $tile_origin $half] 0] - $channel_x / 2}]
set top_tap [clock_buffer clock_top BUFx16f_ASAP7_75t_L $root $middle_x [expr {$tap_y + [to_nm 3]}]]

# OPERAND STAGE GATES
# The gates of the operand registers take their enable from iss_valid, 300 ps into the cycle, and in two passes
# through the AND with the second-pass flag. Each gate stands at the end of its registers nearest the issue pins,
# level with their middle, and is held there. The gates take the SLVT cell, whose enable setup is about 23 ps shorter
# at SS, because the outer tiles' gates lie over 110 um from the issue pins and hang straight from their lane.
set issue_x [expr {[lindex [dict get $tile_origin $half] 0] - $channel_x / 2}]
set to_nm [expr {1000.0 / [ord::microns_to_dbu 1]}]
proc gate_overlaps {inst boxes} {
  set box [$inst getBBox]
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set gates 0
set gate_sites {}
foreach cell [get_fanout -from [get_ports iss_valid] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
  set boxes {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] * $to_nm}]
  set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] * $to_nm}]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  # The two slices of a tile share their registers' span, so their gates would land on one site: the second goes one
  # row further north.
  set gate_x [expr {min(max($issue_x, $x_min), $x_max)}]
  set gate_y [expr {($y_min + $y_max) / 2 * $to_nm}]
  place_on_row $inst $gate_x $gate_y
  while {[gate_overlaps $inst $gate_sites]} {
    set gate_y [expr {$gate_y + [[[lindex [$block getRows] 0] getBBox] dy] * $to_nm}]
    $inst setPlacementStatus PLACED
    place_on_row $inst $gate_x $gate_y
  }
  lappend gate_sites [$inst getBBox]
  set fast_gate [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$fast_gate eq "NULL"} {
    error "no SLVT cell for [$inst getName]"
  }
  $inst swapMaster $fast_gate
  incr gates
}
puts "$gates operand stage gates placed towards the issue pins"

# SINKS
# Each tile to its own lane, and every other sink to the top's tap.
set counts [lrepeat $tile_count 0]
set top_sinks 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "vxu_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
      error "tile [$inst getName] carries no tile number"
    }
    $iterm connect [lindex $lane_nets $tile]
    lset counts $tile [expr {[lindex $counts $tile] + 1}]
  } else {
    $iterm connect $top_tap
    incr top_sinks
  }
}
if {$counts ne [lrepeat $tile_count 1]} {
  error "tile clock pins per lane: $counts"
}
puts "clock lanes at [microns {*}$lanes] um, taps at [microns $tap_y] um, $top_sinks sinks on the top's tap"

# TRUNK NETS
# The tree builder builds below the top's tap, the gated branches included, and leaves the trunk and the lanes alone.
foreach net [list $clock_net $root {*}$branches {*}$lane_nets] {
  set_dont_touch [get_nets [$net getName]]
}

# EARLY ISSUE STAGE
# The operand registers are built ISSUE_STAGE_EARLY ps early against the rest of the tree, as in the respin. One
# register a bit of both operands, found from the ports' width.
set operand_bits [llength [get_ports {iss_src_a[*] iss_src_b[*]}]]
set operand_clock_pins [get_pins -of_objects [get_cells {u_issue.g_slice*.a* u_issue.g_slice*.b*}] -filter "name == CLK"]
if {[llength $operand_clock_pins] != $operand_bits} {
  error "found [llength $operand_clock_pins] operand register clock pins for $operand_bits operand bits"
}
set_clock_latency [expr {-$::env(ISSUE_STAGE_EARLY)}] $operand_clock_pins
