# SETUP REPAIR
# The stock flow repairs setup only behind the clock tree. Repairing it on the placement as well shows which
# paths the RTL has to shorten while that is still cheap.
estimate_parasitics -placement
repair_timing -setup -verbose

# THRESHOLD RECOVERY
# Setup repair turns a third of the cells into SLVT. Recovery takes it down to 29% of the cells, which leaves
# three points for the clock tree and hold buffers under the 32% limit.
set slvt_target 0.29
source flow/common/threshold_recovery.tcl

# What the recovery cost is won back by sizing and buffering alone.
repair_timing -setup -skip_vt_swap -verbose
