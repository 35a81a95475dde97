# Power of the loaded tile under the power virus, binned on the supply mesh. Liberty, the placed design and the
# constraints must be loaded first.

# VIRUS ACTIVITY
# Rates per core cycle from the power-virus workload (byte multiply alternating with sum-across, an issue every
# cycle). The operands change about every other cycle, the opcode bits that tell the two operations apart change
# every cycle, and the width stays at bytes.
#
# Propagation alone sums the rates through every XOR of the compressor and residue trees and gave 70 mW, against
# 16.6 mW from the simulated virus on the routed tile. A net in this registered datapath changes at most once a cycle
# without glitches, and random data changes it half the time, so every propagated rate above 0.5 is cut to 0.5.
# That gave 19.1 mW, and bins whose power correlates with the simulated virus's at 0.81 (0.33 uncut).
proc set_virus_activity {} {
  set_power_activity -input_ports [get_ports {in_a[*] in_b[*]}] -activity 0.5 -duty 0.5
  set_power_activity -input_ports [get_ports {in_op[0] in_op[1]}] -activity 0.5 -duty 0.5
  set_power_activity -input_ports [get_ports {in_op[2] in_op[3] in_op[4]}] -activity 1.0 -duty 0.5
  set_power_activity -input_ports [get_ports {in_valid rst_n}] -activity 0 -duty 1
  set_power_activity -input_ports [get_ports {in_width[*] inj_* scan_en scan_in[*]}] -activity 0 -duty 0

  set limit 0.5
  set capped {}
  foreach pin [get_pins -hierarchical *] {
    set activity [get_property $pin activity]
    if { [lindex $activity 2] eq "clock" } { continue }
    if { [lindex $activity 0] > $limit } { lappend capped $pin }
  }
  set_power_activity -pins $capped -activity $limit -duty 0.5
}

# BINS
# Returns a dict from "column row" to watts, for square bins of the given size counted from the core origin. Cells
# that drive a clock net are left out, because the map decides where the clock buffers may stand.
proc power_bins { size } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $size]
  set scene [sta::cmd_scene]
  set bins [dict create]
  foreach inst [sta::network_leaf_instances] {
    set db_inst [$block findInst [get_full_name $inst]]
    if { $db_inst eq "NULL" || [drives_clock $db_inst] } { continue }
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if { $watts == 0 } { continue }
    set key [bin_of $db_inst $core $step]
    if { [dict exists $bins $key] } { set watts [expr { [dict get $bins $key] + $watts }] }
    dict set bins $key $watts
  }
  return $bins
}

proc bin_of { db_inst core step } {
  set box [$db_inst getBBox]
  set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step }]
  set row [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $step }]
  return "$column $row"
}

proc drives_clock { db_inst } {
  foreach term [$db_inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] eq "NULL" } { continue }
    if { [[$term getNet] getSigType] eq "CLOCK" } { return 1 }
  }
  return 0
}

# HOT BINS
# A bin is hot where its power density is 1.5 times the tile's mean or more.
proc hot_bins { bins size } {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  set total 0.0
  dict for { key watts } $bins { set total [expr { $total + $watts }] }
  set threshold [expr { 1.5 * $total * $size * $size / $area }]
  set hot {}
  dict for { key watts } $bins {
    if { $watts >= $threshold } { lappend hot $key }
  }
  return [lsort -dictionary $hot]
}

# STRAPS
# Returns the offsets from the core origin of the extra M5 and M6 pairs, halfway between the regular straps of the
# given pitch. An M5 pair goes down the middle of every column that holds a hot bin, which halves the rail run to
# the mesh there. An M6 pair takes tracks from the whole width, so it goes along a row only where three bins or
# more of that row are hot.
proc dense_straps { hot pitch } {
  set columns {}
  set rows {}
  foreach key $hot {
    dict incr columns [lindex $key 0]
    dict incr rows [lindex $key 1]
  }
  set m5 {}
  foreach column [lsort -integer [dict keys $columns]] {
    lappend m5 [format %.3f [expr { 0.3 + $pitch / 2 + $column * $pitch }]]
  }
  set m6 {}
  foreach row [lsort -integer [dict keys $rows]] {
    if { [dict get $rows $row] >= 3 } { lappend m6 [format %.3f [expr { 0.513 + $pitch / 2 + $row * $pitch }]] }
  }
  return [list $m5 $m6]
}
