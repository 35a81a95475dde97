# LIBRARIES AND DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_released.odb 6_0_released.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS OF THE RELEASED LAYOUT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_start.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_0_eco_start.spef
}
set report $::env(REPORTS_DIR)/6_0_eco.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net's pins with their cells and places, to find the nets that the edits touch.
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# OPEN THE ROUTED TOP
remove_fillers
global_route -start_incremental
set before [net_pins $block]

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# CONES OF THE PATCHED RTL
source $::env(ECO_EDITS)

# Registers of the released layout by their RTL name. The scan swap kept every name.
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set registers [lindex [split [string map {$_ \x01} [$inst getName]] \x01] 0] $inst
  }
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set nets {}
foreach record $eco_boundaries {
  lassign $record local boundary
  lassign $boundary kind name pin
  switch $kind {
    reg {
      if { ![dict exists $registers $name] } { utl::error FLW 960 "No register $name in the released layout." }
      set source [[[dict get $registers $name] findITerm $pin] getNet]
    }
    port {
      set source [[$block findBTerm $name] getNet]
    }
    default {
      utl::error FLW 961 "The cone boundary $boundary is not handled."
    }
  }
  dict set nets $local $source
  utl::info FLW 962 "$local ($boundary) is net [$source getName]."
}

# New cells and the nets between them
set added {}
foreach record $eco_cells {
  lassign $record name master_name connections
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { utl::error FLW 963 "No cell $master_name." }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin local
    if { ![dict exists $nets $local] } {
      dict set nets $local [odb::dbNet_create $block $local]
    }
    [$inst findITerm $pin] connect [dict get $nets $local]
  }
}

# ENDPOINTS
# A register takes the new cone on D. An output port keeps the buffer that drives it, and the buffer's input moves
# to the new cone. The old nets keep their other loads.
set orphans {}
set port_buffers {}
set port_nets {}
foreach record $eco_endpoints {
  lassign $record endpoint local
  set net [dict get $nets $local]
  lassign $endpoint kind name pin
  switch $kind {
    reg {
      set iterm [[dict get $registers $name] findITerm $pin]
      lappend orphans [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    port {
      set bterm [$block findBTerm $name]
      set driver [[$bterm getNet] getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 964 "No output buffer drives $name."
      }
      lappend port_buffers [$driver getInst]
      lappend port_nets [$bterm getNet]
      set input [[$driver getInst] findITerm A]
      lappend orphans [$input getNet]
      $input disconnect
      $input connect $net
    }
    default {
      utl::error FLW 965 "The endpoint $endpoint is not handled."
    }
  }
  utl::info FLW 966 "$endpoint takes net $local."
}

# SWEEP
# Cells left driving nothing are removed, and then the cells that fed only them.
set removed 0
set work $orphans
while { [llength $work] } {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if { [$net isSpecial] || [llength [$net getBTerms]] } { continue }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } else { incr loads }
  }
  if { $loads } { continue }
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [lsearch -exact $added $inst] >= 0 } { continue }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
      if { [llength [[$iterm getNet] getITerms]] > 1 } { incr outputs_used }
    }
  }
  if { $outputs_used } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend work [$iterm getNet] }
  }
  utl::info FLW 967 "Removed [$inst getName] ([$master getName])."
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the middle of the pins that it drives, so that a cone sits by its endpoint and a long input,
# such as rst_n from the north edge, becomes one net that the repair can buffer.
for { set pass 0 } { $pass < 6 } { incr pass } {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } { continue }
        if { [lsearch -exact $added $other_inst] >= 0 && [$other_inst getPlacementStatus] ne "PLACED" } { continue }
        lassign [center [$other_inst getBBox]] point_x point_y
        incr x $point_x
        incr y $point_y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [center [[lindex [$bterm getBPins] 0] getBBox]] point_x point_y
        incr x $point_x
        incr y $point_y
        incr count
      }
    }
    if { $count } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if { [$inst getPlacementStatus] ne "PLACED" } { utl::error FLW 969 "[$inst getName] found no place." }
}
detailed_placement
check_placement -verbose

# ROUTE THE CHANGE
# The new and changed nets are routed globally, so that the repair below reads them as the flow's own repair behind
# global routing does, and the released nets keep their routes.
proc clear_touched_wires { block before } {
  set touched 0
  dict for { name ends } [net_pins $block] {
    if { [dict exists $before $name] && [dict get $before $name] eq $ends } { continue }
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    incr touched
  }
  return $touched
}

# The incremental route prints its congestion table only with -verbose. The table's total counts the tracks over
# capacity, but not the gcell edges that carry them.
proc end_route_session { stage } {
  tee -variable routing_log {global_route -end_incremental -verbose}
  if { ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $routing_log -> tracks] } {
    utl::warn FLW 975 "The global route after $stage printed no congestion table, so its overflow is not known."
  } elseif { $tracks == 0 } {
    utl::info FLW 974 "Global route overflow after $stage: 0 tracks on 0 gcell edges."
  } else {
    utl::info FLW 974 "Global route overflow after $stage: $tracks tracks, on a number of gcell edges that the route does not give."
  }
}

clear_touched_wires $block $before
end_route_session "the edits"
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
report_checks -through [get_pins -of_objects [get_cells eco_cell_*]] -path_delay max -group_path_count 8 \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -through [get_pins -of_objects [get_cells eco_cell_*]] -path_delay min -group_path_count 8 \
  -fields {fanout cap slew} -digits 1 >> $report

# REPAIR
# Only the new cells, the buffers of the three ports and their nets, the registers that take a new cone and the nets whose pins
# changed may be repaired. Every other
# cell and net is held, because the released paths met sign-off on the extracted layout, and these estimates would
# otherwise have them buffered and resized again.
set changed_nets {}
dict for { name ends } [net_pins $block] {
  if { ![dict exists $before $name] || [dict get $before $name] ne $ends } { dict set changed_nets $name 1 }
}
foreach net $port_nets {
  dict set changed_nets [$net getName] 1
}
set free_cells [concat $added $port_buffers]
foreach record $eco_endpoints {
  lassign [lindex $record 0] kind name
  if { $kind eq "reg" } { lappend free_cells [dict get $registers $name] }
}
set held_cells 0
foreach inst [$block getInsts] {
  if { [lsearch -exact $free_cells $inst] < 0 } {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $changed_nets [$net getName]] } {
    $net setDoNotTouch 1
    incr held_nets
  }
}
utl::info FLW 970 "Repair holds $held_cells cells and $held_nets nets; [dict size $changed_nets] nets are free."

# The port buffers were sized for the register that drove them before. The pass from s_axi_aresetn leaves them
# about 90 ps in the flow's constraints, so each becomes the strongest buffer that the flow keeps at the ports.
global_route -start_incremental
foreach inst $port_buffers {
  replace_cell [$inst getName] BUFx6f_ASAP7_75t_SL
  $inst setPlacementStatus PLACED
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
end_route_session "the ECO"
estimate_parasitics -global_routing
report_checks -through [get_pins -of_objects [get_cells eco_cell_*]] -path_delay max -group_path_count 8 \
  -fields {fanout cap slew} -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DETAILED ROUTE
set touched [clear_touched_wires $block $before]
utl::info FLW 968 "The ECO added [llength $added] cells and removed $removed before repair, and touched $touched nets."
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_end.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_0_eco_end.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [get_pins -of_objects [get_cells eco_cell_*]] -path_delay max -group_path_count 8 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -through [get_pins -of_objects [get_cells eco_cell_*]] -path_delay min -group_path_count 8 \
  -fields {fanout cap slew} -digits 1 >> $report

# VERDICT
# The stage fails on a router violation or a negative slack on the extracted ECO layout.
if { [file size $::env(REPORTS_DIR)/6_0_eco_drc.rpt] > 0 } {
  utl::error FLW 971 "The router left violations in $::env(REPORTS_DIR)/6_0_eco_drc.rpt."
}
set setup [worst_slack -max]
set hold [worst_slack -min]
if { $setup < 0 || $hold < 0 } {
  utl::error FLW 972 "The ECO layout misses timing: setup $setup ps, hold $hold ps."
}
utl::info FLW 973 "ECO layout: setup $setup ps, hold $hold ps."
