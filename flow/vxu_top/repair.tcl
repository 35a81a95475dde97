# SETUP REPAIR
# Setup is repaired as soon as the cells are legal, so placed timing shows what the clock tree inherits. Hold waits
# for the tree, because ideal clocks would pad paths that the tree's skew decides.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# PLACED TIMING
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_repaired_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
