# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED LEVEL
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_pick.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_0_pick.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETTINGS
set prefix $::env(TRIAL_SPARE_PREFIX)
set setup_margin $::env(TRIAL_SETUP_MARGIN)
set hold_margin $::env(TRIAL_HOLD_MARGIN)
set radius [ord::microns_to_dbu $::env(TRIAL_RADIUS_UM)]
set max_pins 6

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# A spare is free while every input is on its cluster's tie net and no output has a net.
proc spare_is_free { inst tie_net } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne $tie_net } { return 0 }
    if { [$iterm isOutputSignal] && $net ne "NULL" } { return 0 }
  }
  return 1
}

# CLUSTERS AND THEIR FREE GATES
# A cluster is found by its tie net, and placed by the tie-low cell that drives it.
set clusters {}
foreach tie_net [$block getNets] {
  if { ![regexp "^(${prefix}_c\\d+)_tie\$" [$tie_net getName] -> cluster] } { continue }
  set driver [$tie_net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } { continue }
  set inst [$driver getInst]
  set free {}
  foreach kind {inv nand2} {
    set names {}
    for { set index 0 } { [set spare [$block findInst ${cluster}_${kind}_$index]] ne "NULL" } { incr index } {
      if { [spare_is_free $spare $tie_net] } { lappend names [$spare getName] }
    }
    dict set free $kind $names
  }
  dict set clusters $cluster [list [centre $inst] $free]
}
if { ![dict size $clusters] } {
  utl::error FLW 976 "No spare cluster named ${prefix}_cNN in the database."
}
utl::info FLW 977 "[dict size $clusters] spare clusters."

# CANDIDATES
# Buffers and two-input ANDs of the spares' own drive, off the clock tree, away from ports and other hand-placed
# cells, on nets of a few pins and with ample setup and hold slack on every pin at both corners.
proc candidate_slack { inst } {
  global max_pins
  if { [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } { return "" }
  set setup 1e30
  set hold 1e30
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
      return ""
    }
    if { [llength [$net getITerms]] > $max_pins } { return "" }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_clock] } { return "" }
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if { [string toupper $pin_setup] eq "INF" || [string toupper $pin_hold] eq "INF" } { return "" }
    set setup [expr { min($setup, $pin_setup) }]
    set hold [expr { min($hold, $pin_hold) }]
  }
  list $setup $hold
}

set buffers {}
set ands {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ${prefix}_* [$inst getName]] } { continue }
  if { [regexp {^BUFx2_} $master] } {
    set kind buffer
  } elseif { [regexp {^AND2x2_} $master] } {
    set kind and
  } else {
    continue
  }
  set slack [candidate_slack $inst]
  if { $slack eq "" } { continue }
  lassign $slack setup hold
  if { $setup < $setup_margin || $hold < $hold_margin } { continue }
  if { $kind eq "buffer" } {
    lappend buffers [list $inst $setup $hold]
  } else {
    lappend ands [list $inst $setup $hold]
  }
}
utl::info FLW 978 "[llength $buffers] buffers and [llength $ands] AND gates have $setup_margin ps of setup and\
  $hold_margin ps of hold slack."

proc nearest { candidates point radius } {
  set best ""
  set best_distance [expr { $radius + 1 }]
  foreach candidate $candidates {
    set gap [distance [centre [lindex $candidate 0]] $point]
    if { $gap < $best_distance } {
      set best $candidate
      set best_distance $gap
    }
  }
  if { $best eq "" } { return "" }
  list $best $best_distance
}

# The cluster other than this one with a free inverter nearest to a point, and its distance.
proc nearest_other_cluster { clusters cluster point } {
  set other_cluster ""
  set other_distance 1e30
  dict for { other record } $clusters {
    if { $other eq $cluster || ![llength [dict get [lindex $record 1] inv]] } { continue }
    set gap [distance [lindex $record 0] $point]
    if { $gap < $other_distance } {
      set other_cluster $other
      set other_distance $gap
    }
  }
  list $other_cluster $other_distance
}

# CLUSTER CHOICE
# The cluster gives the AND a NAND and an inverter, and the buffer its other inverter. The buffer's second inverter
# comes from the nearest other cluster, because each cluster holds only two, and the buffer has the larger share of
# slack for the longer wire. The choice with the shortest reach from the cells to their spares wins.
set choice ""
set best_reach 1e30
dict for { cluster record } $clusters {
  lassign $record point free
  if { [llength [dict get $free inv]] < 2 || [llength [dict get $free nand2]] < 1 } { continue }
  set and [nearest $ands $point $radius]
  if { $and eq "" } { continue }
  foreach buffer $buffers {
    set buffer_point [centre [lindex $buffer 0]]
    set gap [distance $buffer_point $point]
    if { $gap > $radius } { continue }
    lassign [nearest_other_cluster $clusters $cluster $buffer_point] other_cluster other_distance
    if { $other_cluster eq "" } { continue }
    set reach [expr { [lindex $and 1] + $gap + $other_distance }]
    if { $reach < $best_reach } {
      set best_reach $reach
      set choice [list $cluster $buffer [lindex $and 0] $other_cluster $other_distance]
    }
  }
}
if { $choice eq "" } {
  utl::error FLW 979 "No cluster has a buffer and an AND gate with the margins within $::env(TRIAL_RADIUS_UM) um."
}
lassign $choice cluster buffer and other_cluster other_distance
lassign [dict get $clusters $cluster] point free
lassign [dict get $free inv] and_inverter first_inverter
set nand [lindex [dict get $free nand2] 0]
set second_inverter [lindex [dict get [lindex [dict get $clusters $other_cluster] 1] inv] 0]

# EDIT LIST
proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } { utl::error FLW 980 "[$inst getName]/$pin has no net." }
  $net getName
}

set buffer_inst [lindex $buffer 0]
set and_inst [lindex $and 0]
set buffer_name [$buffer_inst getName]
set and_name [$and_inst getName]
set buffer_in [pin_net $buffer_inst A]
set buffer_out [pin_net $buffer_inst Y]
set and_a [pin_net $and_inst A]
set and_b [pin_net $and_inst B]
set and_out [pin_net $and_inst Y]
set buffer_mid eco_${cluster}_buffer
set and_mid eco_${cluster}_and

set edits [open $::env(TRIAL_EDITS) w]
puts $edits "# $buffer_name ([[$buffer_inst getMaster] getName]) becomes $first_inverter and $second_inverter"
puts $edits "net $buffer_mid"
puts $edits "disconnect $buffer_name Y"
puts $edits "tie $buffer_name A $cluster"
puts $edits "connect $first_inverter A $buffer_in"
puts $edits "connect $first_inverter Y $buffer_mid"
puts $edits "connect $second_inverter A $buffer_mid"
puts $edits "connect $second_inverter Y $buffer_out"
puts $edits ""
puts $edits "# $and_name ([[$and_inst getMaster] getName]) becomes $nand and $and_inverter"
puts $edits "net $and_mid"
puts $edits "disconnect $and_name Y"
puts $edits "tie $and_name A $cluster"
puts $edits "tie $and_name B $cluster"
puts $edits "connect $nand A $and_a"
puts $edits "connect $nand B $and_b"
puts $edits "connect $nand Y $and_mid"
puts $edits "connect $and_inverter A $and_mid"
puts $edits "connect $and_inverter Y $and_out"
close $edits

# RECORD OF THE CHOICE
set record [open $::env(TRIAL_PICKS) w]
puts $record "cluster $cluster at [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] um"
foreach { role entry } [list buffer $buffer and $and] {
  lassign $entry inst setup hold
  lassign [centre $inst] x y
  puts $record [format "%s %s %s at %.2f %.2f um, %.2f um from the cluster, setup %.1f ps, hold %.1f ps" $role \
    [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [distance [list $x $y] $point]] $setup $hold]
}
puts $record "spares $nand $and_inverter $first_inverter, and $second_inverter of $other_cluster\
  ([format %.2f [ord::dbu_to_microns $other_distance]] um from the buffer)"
close $record
utl::info FLW 981 "Trial on $cluster: $buffer_name and $and_name, with an inverter of $other_cluster."
