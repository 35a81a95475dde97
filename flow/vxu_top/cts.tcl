# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# LATENCY AT THE TILES AND THE TOP
# The top's core registers should arrive with the tiles' pin latency plus the tiles' own insertion delay, so S to T0
# and TR to R see no skew. The tree builder takes that insertion delay from the tiles' timing views.
report_clock_latency -clock core_clk -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -clock core_clk >> $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -clock axi_clk >> $::env(REPORTS_DIR)/4_clock_latency.rpt

# REPAIR
repair_timing_helper
detailed_placement
check_placement
