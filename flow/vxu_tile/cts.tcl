# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again now that the tree exists, so that every port delay counts from the mean clock arrival.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper

# THRESHOLD RECOVERY
# Repair behind the tree turns about 7% of the cells to SLVT. Recovery takes the share back to 30%, and sizing and
# buffering alone win back what that costs.
set slvt_target 0.30
source flow/common/threshold_recovery.tcl
repair_timing_helper -skip_vt_swap

detailed_placement
check_placement -verbose
