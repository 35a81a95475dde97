source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

# EARLY ISSUE STAGE
# The operand registers are built 20 ps early, against the rest of the tree. They are over half of the top's
# registers, so the mean and the operand inputs' reference register move with them, and what they gain is their
# spread against that reference (about 7 ps at the fast corner). 20 ps keeps every other port register well inside
# the 34 ps window around the mean.
set operand_clock_pins [get_pins -of_objects [get_cells {u_issue.g_slice*.a* u_issue.g_slice*.b*}] -filter "name == CLK"]
if {[llength $operand_clock_pins] != 2048} {
  error "found [llength $operand_clock_pins] operand register clock pins, not 2048"
}
set_clock_latency -20 $operand_clock_pins
