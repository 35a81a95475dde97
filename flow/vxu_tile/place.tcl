# SCAN CHAINS
set scan_chains 4
set scan_chain_limit 1000
source flow/common/scan_stitch.tcl
