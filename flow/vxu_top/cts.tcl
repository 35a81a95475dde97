# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# REGISTER CLOCK DELAY
# s_axi_aclk arrives with clk at the pins, but its own tree is far shallower than the core tree with the tiles'
# insertion delay behind it. Buffers at the root of the register clock make up the difference at the slow corner,
# one at a time, so that the register domain ends within half a buffer of the core registers' mean arrival.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set register_clock [[$block findBTerm s_axi_aclk] getNet]
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] - [ord::microns_to_dbu 8]}]
set chain_y [$port_box yMin]

set core_arrival [mean_clock_arrival core_clk slow]
set chain 0
set previous_step 0
while 1 {
  set register_arrival [mean_clock_arrival axi_clk slow]
  set gap [expr {$core_arrival - $register_arrival}]
  if {$gap < $previous_step / 2} break
  if {$chain == 40} {
    error "axi_clk still [format %.1f $gap] ps early after $chain delay buffers"
  }

  set buffer [odb::dbInst_create $block $delay_cell axi_clock_delay_$chain]
  set output [odb::dbNet_create $block axi_clock_delay_${chain}_clk]
  $output setSigType CLOCK
  foreach iterm [$register_clock getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $register_clock
  [$buffer findITerm Y] connect $output
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement

  set previous_step [expr {[mean_clock_arrival axi_clk slow] - $register_arrival}]
  incr chain
}
detailed_placement

# The chain moves the mean arrival, so the port budgets are read again.
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
puts [format "axi_clk behind %d delay buffers" $chain]

# LATENCY AT THE TILES AND THE TOP
report_clock_latency -clock core_clk -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -clock core_clk >> $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -clock axi_clk >> $::env(REPORTS_DIR)/4_clock_latency.rpt
foreach corner {slow fast} {
  foreach clock {core_clk axi_clk} {
    puts [format "%s mean arrival at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# REPAIR
# The issue and operand inputs have a minimum delay of 0 at the mean arrival, so some 7,000 of their paths need hold
# buffers. The cap on hold buffers is raised from a fifth to half of the cells to let repair finish.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement
