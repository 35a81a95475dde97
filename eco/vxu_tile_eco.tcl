# LIBRARIES AND DATABASE
define_corners WC BC
foreach library $::env(WC_LIB_FILES) { read_liberty -corner WC $library }
foreach library $::env(BC_LIB_FILES) { read_liberty -corner BC $library }
read_db $::env(ECO_FROM)/6_final.odb
read_sdc $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Sign-off's own extraction is read where a whole run has left it, so that the repair sees sign-off's slacks.
# Otherwise the tile is extracted here and the file is read for each corner. A bare extraction in a session of
# two corners read the worst hold 12 ps lower than sign-off did.
set block [ord::get_db_block]
if { [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" } {
  set slow_spef $::env(ECO_SPEF_DIR)/SS.spef
  set fast_spef $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_start.spef
  set slow_spef $::env(RESULTS_DIR)/6_0_eco_start.spef
  set fast_spef $slow_spef
}
read_spef -corner WC $slow_spef
read_spef -corner BC $fast_spef
report_worst_slack -max
report_worst_slack -min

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
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# OPEN THE ROUTED TILE
remove_fillers
global_route -start_incremental
set before [net_pins $block]

# Cells that stand are locked, so that only new and resized cells move when the edits are legalized.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# EDITS
# A patch script, where one is given, makes the change. Otherwise the round repairs only the checks that fail,
# hold first, with no change of threshold or logic, so that the SLVT share and the proved netlist stay as they are.
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" } {
  source $::env(ECO_EDITS)
} else {
  if { [get_property [find_timing_paths -path_delay min] slack] < 0 } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  if { [get_property [find_timing_paths -path_delay max] slack] < 0 } {
    repair_timing -setup -skip_vt_swap -skip_pin_swap -skip_gate_cloning -verbose
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE WHAT CHANGED
set after [net_pins $block]
set touched 0
dict for { name ends } $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $ends } { continue }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  incr touched
}
utl::info FLW 950 "ECO touched $touched nets."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
# The database is written before extraction, which drops the router's patches. The flow's final report and GDS
# take it up from here as the variant's filled database.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_end.spef
read_spef -corner WC $::env(RESULTS_DIR)/6_0_eco_end.spef
read_spef -corner BC $::env(RESULTS_DIR)/6_0_eco_end.spef
report_worst_slack -max
report_worst_slack -min
