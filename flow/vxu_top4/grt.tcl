source $::env(RESPIN_FLOW_DIR)/grt.tcl

# REPAIR ON THE GLOBAL ROUTES
# The port budgets were set at the tree step on placement estimates and saved as numbers. They are read again on the
# global routes' estimates, so that each check's corner picks its reference register as sign-off will. The operand
# inputs' delay cells then aim at the hold margin itself, which already covers what the routes' estimate reads above
# sign-off after routing, followed by setup and hold repair as in the respin.
proc ::repair_timing_helper {args} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FLOW_SDC)
  estimate_parasitics -global_routing
  ::repair_timing_helper_flow -setup
  set ::issue_hold_aim $::env(HOLD_SLACK_MARGIN)
  source $::env(RESPIN_FLOW_DIR)/issue_delay.tcl
  estimate_parasitics -global_routing
  ::repair_timing_helper_flow {*}$::env(ROUTER_HOLD_ARGS)
}
