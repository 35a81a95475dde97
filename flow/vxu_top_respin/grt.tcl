source $::env(TOP_FLOW_DIR)/grt.tcl

# CLOCK TREE KEPT
# Repair behind global routing resized about 50 of the tree's buffers for setup, which moved the issue stage's
# registers by a few ps against their reference register and cost some 1,300 hold buffers at the issue inputs.
# The tree is balanced in its own step, so repair now leaves its buffers and gates as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set_dont_touch [get_cells [$inst getName]]
      break
    }
  }
}

# DELAY CELLS ON THE GLOBAL ROUTES
# Setup is repaired first, then the operand inputs' delay cells are sized again on the routes' parasitics, then setup
# and hold together. The delay cells aim 4 ps over the hold margin, which detailed routing took from some of them.
# Hold repair pads only the ends under its margin: by default it also pads ends that meet it, to keep slack in hand,
# which took about 1,400 buffers here.
rename ::repair_timing_helper ::repair_timing_helper_flow
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_flow -setup
  set ::issue_hold_aim [expr {$::env(HOLD_SLACK_MARGIN) + 4}]
  source $::env(RESPIN_FLOW_DIR)/issue_delay.tcl
  estimate_parasitics -global_routing
  ::repair_timing_helper_flow {*}$::env(ROUTER_HOLD_ARGS)
}
