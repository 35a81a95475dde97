# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# TILE CLOCK PINS
# The tree builder balances each tile on the longest clock tree path of its view, which lies about 15 ps past the mean
# latency of the tile's registers at the slow corner, so the top's registers came out that much later than the
# tiles'. Flat timing then counts the port budgets from a mean 15 ps earlier than the top's own. Delay buffers ahead of
# every tile's clock pin, the same number at each tile, bring the tiles' registers onto the top's mean at the slow
# corner, within half a buffer. The tiles' own mean latency comes with their views.
proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc tile_arrival {tiles corner} {
  set file [open $::env(TILE_VIEWS)/vxu_tile_[dict get {slow SS fast FF} $corner].latency]
  set latency [string trim [read $file]]
  close $file
  set total 0.0
  foreach tile $tiles {
    set total [expr {$total + [pin_arrival [get_pins [get_full_name $tile]/clk] $corner]}]
  }
  expr {$total / [llength $tiles] + $latency}
}

set block [ord::get_db_block]
set tiles [get_cells -filter "ref_name == vxu_tile" *]
set pin_delay_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set stages 0
set previous_step 0
while 1 {
  set gap [expr {[mean_clock_arrival core_clk slow] - [tile_arrival $tiles slow]}]
  if {$gap < $previous_step / 2} break
  if {$stages == 6} {
    error "the tiles' registers still [format %.1f $gap] ps ahead of the top's after $stages delay stages"
  }
  set before [tile_arrival $tiles slow]
  foreach tile $tiles {
    set inst [$block findInst [get_full_name $tile]]
    set clock_pin [$inst findITerm clk]
    set feed [$clock_pin getNet]
    set name tile_clock_delay_[$inst getId]_$stages
    set buffer [odb::dbInst_create $block $pin_delay_cell $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set pin_box [$clock_pin getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 2]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set previous_step [expr {[tile_arrival $tiles slow] - $before}]
  incr stages
}
foreach corner {slow fast} {
  puts [format "tiles' clock pins behind %d delay stages, tiles' registers %+.1f ps from the top's mean at %s" $stages \
    [expr {[tile_arrival $tiles $corner] - [mean_clock_arrival core_clk $corner]}] $corner]
}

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

# RESET-GATED OUTPUTS
# The pass from s_axi_aresetn to the three ready outputs, BVALID and RVALID has about 80 ps at the slow corner once
# both port delays and the derates are taken, and repair leaves port buffers as they were placed. Their buffers take
# the strongest buffer kept at the ports, as in the release 1.1 ECO.
foreach port {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
  replace_cell [get_cells -of_objects $driver] BUFx6f_ASAP7_75t_SL
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Setup first, then the issue inputs' delay cells on what setup repair left, then setup and hold together. Hold
# repair pads only the ends under its margin, not those that meet it.
repair_timing_helper -setup
set ::issue_hold_aim [expr {$::env(HOLD_SLACK_MARGIN) + 2}]
source $::env(RESPIN_FLOW_DIR)/issue_delay.tcl
estimate_parasitics -placement
repair_timing_helper {*}$::env(ROUTER_HOLD_ARGS)
detailed_placement
check_placement
