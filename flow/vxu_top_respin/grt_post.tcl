# FINAL GLOBAL ROUTE
# The first global route ends with no overflow, but the incremental routes behind repair left three gcell edges
# one track over at the east band's west edge. The repaired netlist is routed again in full, and its guides are
# written again for detailed routing.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
