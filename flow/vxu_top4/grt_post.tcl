source $::env(RESPIN_FLOW_DIR)/grt_post.tcl

# SLACK AT EVERY END AFTER REPAIR
# Hold at fast and setup at slow, as the repair left them, for the comparison with sign-off's reading.
set ::env(CORR_TIMER) session
set ::env(CORR_COUNT) 100000
set ::env(CORR_OUT) $::env(REPORTS_DIR)/5_timing_ends.tsv
source scripts/timing_correlation.tcl
