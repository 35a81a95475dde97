set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK DOMAIN
proc scan_flops_of {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# SCAN CHAINS
# The tiles' chains take the first ports. The top's core domain gets five chains after them, and the register
# domain the last one, so that no chain crosses between the clocks.
set tiles [llength [lsearch -all -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] vxu_tile]]
set scan_chain_limit 1000

set scan_first_chain [expr {4 * $tiles}]
set scan_chains 5
set scan_flops [scan_flops_of core_clk]
source flow/common/scan_stitch.tcl

set scan_first_chain [expr {4 * $tiles + 5}]
set scan_chains 1
set scan_flops [scan_flops_of axi_clk]
source flow/common/scan_stitch.tcl
