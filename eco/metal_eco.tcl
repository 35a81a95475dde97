# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# PARASITICS OF THE START
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_metal_eco_start.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_0_metal_eco_start.spef
}
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

# STATE BEFORE THE EDITS
proc cell_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc cell_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    set ends {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } { continue }
      set net [$iterm getNet]
      lappend ends [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set pins [$inst getName] $ends
  }
  return $pins
}

proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# A wire is compared by its whole encoding, so that any change of path, layer or via shows.
proc wire_codes { block } {
  set codes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    set code {}
    for { set index 0 } { $index < [$wire count] } { incr index } {
      lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    dict set codes [$net getName] $code
  }
  return $codes
}

set cells_before [cell_places $block]
set pins_before [cell_pins $block]
set nets_before [net_pins $block]
set wires_before [wire_codes $block]

# The incremental session must be open before the first edit, so that the router sees every change of pins.
global_route -start_incremental

# EDITS
# One edit a line: net NAME, connect INST PIN NET, disconnect INST PIN, tie INST PIN CLUSTER. Spares are
# dont_touch, so the mark is lifted for the edit and set again after it.
proc edit_term { inst_name pin } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } { utl::error FLW 990 "No cell $inst_name." }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { utl::error FLW 991 "$inst_name ([[$inst getMaster] getName]) has no pin $pin." }
  return $iterm
}

proc find_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } { utl::error FLW 992 "No signal net $name." }
  return $net
}

proc rewire { iterm net } {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list [$iterm getNet] $net]
  set held {}
  foreach other $nets {
    if { $other ne "NULL" } {
      lappend held $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if { $net eq "NULL" } {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach { other flag } $held {
    $other setDoNotTouch $flag
  }
  $inst setDoNotTouch $inst_held
}

set edit_count 0
set edits [open $::env(METAL_ECO_EDITS)]
set line_number 0
while { [gets $edits line] >= 0 } {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if { ![llength $words] } { continue }
  set shape "[lindex $words 0] [llength $words]"
  switch -- $shape {
    "net 2" {
      set name [lindex $words 1]
      if { [$block findNet $name] ne "NULL" } { utl::error FLW 993 "Line $line_number: net $name exists already." }
      odb::dbNet_create $block $name
    }
    "connect 4" {
      lassign $words - inst_name pin net_name
      rewire [edit_term $inst_name $pin] [find_net $net_name]
    }
    "disconnect 3" {
      lassign $words - inst_name pin
      rewire [edit_term $inst_name $pin] NULL
    }
    "tie 4" {
      lassign $words - inst_name pin cluster
      set net [find_net ${cluster}_tie]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 994 "Line $line_number: ${cluster}_tie is not driven by a tie-low cell."
      }
      rewire [edit_term $inst_name $pin] $net
    }
    default {
      utl::error FLW 995 "Line $line_number of $::env(METAL_ECO_EDITS) is not an edit: $line"
    }
  }
  incr edit_count
}
close $edits
if { !$edit_count } { utl::error FLW 996 "$::env(METAL_ECO_EDITS) holds no edit." }

# CELLS STAY
# A metal-only change creates, removes, moves, flips and resizes nothing, fill included.
set faults {}
set cells_after [cell_places $block]
dict for { name place } $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend faults "$name was removed"
  } elseif { [dict get $cells_after $name] ne $place } {
    lappend faults "$name changed from {$place} to {[dict get $cells_after $name]}"
  }
}
dict for { name place } $cells_after {
  if { ![dict exists $cells_before $name] } { lappend faults "$name was created" }
}

# RECONNECTED CELLS
# Each must be a spare, or be out of use: every input on a cluster's tie net and every output open or unread.
set spare_pattern $::env(METAL_ECO_SPARES)
set tie_nets {}
foreach inst [$block getInsts] {
  if { ![string match $spare_pattern [$inst getName]] || ![regexp {^TIELO} [[$inst getMaster] getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { dict set tie_nets [[$iterm getNet] getName] 1 }
  }
}
set pins_after [cell_pins $block]
set reconnected {}
dict for { name ends } $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] eq $ends } { continue }
  lappend reconnected $name
  if { [string match $spare_pattern $name] } { continue }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ($net eq "NULL" || ![dict exists $tie_nets [$net getName]]) } {
      lappend faults "$name is no spare, and its input [[$iterm getMTerm] getName] is not on a tie net"
    }
    if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend faults "$name/[[$iterm getMTerm] getName] still drives [$net getName]"
    }
  }
}

# TOUCHED NETS
# Each net whose pins changed keeps a single driver.
set nets_after [net_pins $block]
set touched {}
dict for { name ends } $nets_after {
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $ends } { continue }
  lappend touched $name
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { incr drivers }
  }
  if { $drivers > 1 } { lappend faults "$name has $drivers drivers" }
}
if { [llength $faults] } {
  foreach fault $faults { puts "  $fault" }
  utl::error FLW 997 "The edits are not a metal-only change on spares: [llength $faults] faults."
}

# REROUTE WHAT CHANGED
# Only the nets whose pins changed lose their wires. No placement step runs, so fill stays where it was.
set lengths_before {}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    dict set lengths_before $name [ord::dbu_to_microns [$wire getLength]]
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 998 "$edit_count edits reconnect [llength $reconnected] cells and touch [llength $touched] nets."
global_route -end_incremental

# The detailed router moves the wires of neighbours to make way for new ones, so every other routed net is made
# special for the route, which the router takes as fixed. Nets with a non-default rule stay as they are, because
# the router keeps their wider spacing only while it sees them as routed nets. The wire check below covers them.
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL" } { continue }
  $net setSpecial
  lappend held $net
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}

# OTHER WIRES STAY
set wires_after [wire_codes $block]
set moved_wires {}
dict for { name code } $wires_before {
  if { $name in $touched } { continue }
  if { ![dict exists $wires_after $name] || [dict get $wires_after $name] ne $code } { lappend moved_wires $name }
}

# LAYERS OF THE NEW WIRES
proc wire_layers { wire } {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      dict incr layers [$via getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

set report [open $::env(REPORTS_DIR)/6_0_metal_eco.txt w]
puts $report "cells reconnected: [llength $reconnected]"
foreach name $reconnected {
  set inst [$block findInst $name]
  puts $report "  $name [[$inst getMaster] getName]"
  foreach { pin net } [dict get $pins_before $name] { - new_net } [dict get $pins_after $name] {
    if { $net ne $new_net } {
      puts $report "    $pin: [expr { $net eq "" ? "open" : $net }] -> [expr { $new_net eq "" ? "open" : $new_net }]"
    }
  }
}
puts $report "nets rerouted: [llength $touched]"
set all_layers {}
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set ends [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $wire eq "NULL" } {
    if { $ends > 1 } { lappend unrouted $name }
    puts $report "  $name: $ends pins, no wire"
    continue
  }
  set layers [wire_layers $wire]
  dict for { layer count } $layers { dict incr all_layers $layer $count }
  set before "new"
  if { [dict exists $lengths_before $name] } { set before [format "was %.2f um" [dict get $lengths_before $name]] }
  puts $report [format "  %s: %d pins, %.2f um, %s, %s" $name $ends [ord::dbu_to_microns [$wire getLength]] $before \
    [join [lsort [dict keys $layers]] " "]]
}
puts $report "layers of the new wires: [join [lsort [dict keys $all_layers]] " "]"
puts $report "other nets whose wires changed: [llength $moved_wires]"
foreach name [lrange $moved_wires 0 19] { puts $report "  $name" }
flush $report

# ROUTING VERDICT
set drc_report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  utl::error FLW 986 "The router left violations in $drc_report."
}
if { [llength $unrouted] } {
  utl::error FLW 987 "[llength $unrouted] touched nets have no wire, first [lindex $unrouted 0]."
}
if { [llength $moved_wires] } {
  utl::error FLW 988 "The router changed the wires of [llength $moved_wires] nets that the edits did not touch,\
    first [lindex $moved_wires 0]."
}

# RESULTS
# The database is written before extraction, which drops the router's patches, and takes the filled database's
# name only once timing passes. The flow's final report and GDS then take it up.
write_db $::env(RESULTS_DIR)/6_0_metal_eco.odb
write_sdc $::env(RESULTS_DIR)/6_0_metal_eco.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_metal_eco_end.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_0_metal_eco_end.spef
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "worst setup slack: %.1f before, %.1f after" $start_setup $setup]
puts $report [format "worst hold slack: %.1f before, %.1f after" $start_hold $hold]
set changed_pins [get_pins -quiet -of_objects [get_cells $reconnected]]
set through {max 1e30 min 1e30}
foreach delay {max min} {
  foreach path [find_timing_paths -through $changed_pins -path_delay $delay -group_path_count 1] {
    dict set through $delay [get_property $path slack]
    puts $report [format "worst %s path through the reconnected cells: %.1f to %s" \
      [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -through $changed_pins -path_delay max -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/6_0_metal_eco_paths.rpt
report_checks -through $changed_pins -path_delay min -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/6_0_metal_eco_paths.rpt

# TIMING VERDICT
# Paths through the reconnected cells must meet. Elsewhere the layout may miss only where its start already
# missed, and by no more, so that a level with open timing can still take a metal-only change.
set setup_floor [format %.1f [expr { min($start_setup, 0) }]]
set hold_floor [format %.1f [expr { min($start_hold, 0) }]]
if { [dict get $through max] < 0 || [dict get $through min] < 0 } {
  utl::error FLW 989 [format "A path through the reconnected cells misses: setup %.1f, hold %.1f." \
    [dict get $through max] [dict get $through min]]
}
if { [format %.1f $setup] < $setup_floor || [format %.1f $hold] < $hold_floor } {
  utl::error FLW 984 [format "The patched layout misses timing: setup %.1f, hold %.1f, from %.1f and %.1f." \
    $setup $hold $start_setup $start_hold]
}
utl::info FLW 999 [format "Metal-only ECO: %d cells reconnected, %d nets rerouted on %s, setup %.1f, hold %.1f." \
  [llength $reconnected] [llength $touched] [join [lsort [dict keys $all_layers]] " "] $setup $hold]
file rename -force $::env(RESULTS_DIR)/6_0_metal_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
file rename -force $::env(RESULTS_DIR)/6_0_metal_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
