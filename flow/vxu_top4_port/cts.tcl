# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# TILE CLOCK PINS
# Each tile hangs on its own lane, outside the tree, so its registers sit at the lane's arrival plus the mean latency
# that its view comes with. Once the top's tree is built, delay stages ahead of a tile's clock pin bring that tile's
# registers onto the top's mean at the slow corner, or, where the tiles come later than the top, a delay chain at the
# root of the top's tree brings the top onto the tiles' mean, each within half a stage.
proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc tile_arrival {tile corner} {
  set file [open $::env(TILE_VIEWS)/vxu_tile_[dict get {slow SS fast FF} $corner].latency]
  set latency [string trim [read $file]]
  close $file
  expr {[pin_arrival [get_pins [get_full_name $tile]/clk] $corner] + $latency}
}

proc tiles_mean {tiles corner} {
  expr {[tcl::mathop::+ {*}[lmap tile $tiles { tile_arrival $tile $corner }]] / [llength $tiles]}
}

# Puts a buffer of MASTER between ITERMS and the net that drives them, at X and Y (dbu). The trunk's nets are held
# from the tree builder and repair, and so are the stages' nets.
proc delay_stage {name master iterms x y} {
  set block [ord::get_db_block]
  set feed [[lindex $iterms 0] getNet]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $feed setDoNotTouch $held
  $output setDoNotTouch $held
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set tiles [get_cells -filter "ref_name == vxu_tile" *]
set stage_cell BUFx12f_ASAP7_75t_L
set top_delays 0
set previous_step 0
while 1 {
  set gap [expr {[tiles_mean $tiles slow] - [mean_clock_arrival core_clk slow]}]
  if {$gap < $previous_step / 2} break
  if {$top_delays == 6} {
    error "the top's registers still [format %.1f $gap] ps ahead of the tiles' after $top_delays delay stages"
  }
  set before [mean_clock_arrival core_clk slow]
  set top_tap [$block findInst clock_top]
  set box [$top_tap getBBox]
  delay_stage top_clock_delay_$top_delays $stage_cell [list [$top_tap findITerm A]] \
    [expr {[$box xMin] - [ord::microns_to_dbu 2]}] [$box yMin]
  set previous_step [expr {[mean_clock_arrival core_clk slow] - $before}]
  incr top_delays
}

foreach tile $tiles {
  set inst [$block findInst [get_full_name $tile]]
  set stages 0
  set previous_step 0
  while 1 {
    set gap [expr {[mean_clock_arrival core_clk slow] - [tile_arrival $tile slow]}]
    if {$gap < $previous_step / 2} break
    if {$stages == 6} {
      error "[get_full_name $tile] still [format %.1f $gap] ps ahead of the top after $stages delay stages"
    }
    set before [tile_arrival $tile slow]
    set clock_pin [$inst findITerm clk]
    set pin_box [$clock_pin getBBox]
    delay_stage tile_clock_delay_[$inst getId]_$stages $stage_cell [list $clock_pin] \
      [expr {[$pin_box xMin] - [ord::microns_to_dbu 2]}] [$pin_box yMin]
    set previous_step [expr {[tile_arrival $tile slow] - $before}]
    incr stages
  }
  foreach corner {slow fast} {
    puts [format "%s behind %d delay stages, its registers %+.1f ps from the top's mean at %s" [get_full_name $tile] \
      $stages [expr {[tile_arrival $tile $corner] - [mean_clock_arrival core_clk $corner]}] $corner]
  }
}
puts "the top's tree behind $top_delays delay stages"

# REGISTER CLOCK DELAY
# s_axi_aclk arrives with clk at the pins, but its own tree is far shallower than the core tree with the tiles'
# insertion delay behind it. Buffers at the root of the register clock make up the difference at the slow corner, one
# at a time. The chain ends within half a buffer of the mean arrival of the crossings' core ends: the core registers
# with a path to or from the register domain. None of them is on the early issue branch, which pulls the mean of all
# core registers about 9 ps ahead of them, and the register-to-core paths are short, so a register domain balanced
# onto that mean ran ahead of their capture registers and left them little hold.
proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $clock arrival at [get_full_name $pin] at $corner"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

set register_cells [all_registers -clock axi_clk -cells]
set core_names {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_names [get_full_name $cell] 1
}
set partners {}
foreach pin [concat \
    [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -flat] \
    [get_fanout -from [get_pins -of_objects $register_cells -filter "direction == output"] -endpoints_only -flat]] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  if {[dict exists $core_names [get_full_name $cell]]} {
    dict set partners [get_full_name $cell] [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
if {[dict size $partners] == 0} {
  error "no core register meets the register domain"
}
set partner_pins [dict values $partners]
puts [format "%d core registers meet the register domain, %.1f ps after the mean of all core registers at slow" \
  [llength $partner_pins] [expr {[mean_arrival $partner_pins core_clk slow] - [mean_clock_arrival core_clk slow]}]]

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set register_clock [[$block findBTerm s_axi_aclk] getNet]
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] - [ord::microns_to_dbu 8]}]
set chain_y [$port_box yMin]

set core_arrival [mean_arrival $partner_pins core_clk slow]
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
set ::issue_hold_aim $::env(HOLD_SLACK_MARGIN)
source $::env(RESPIN_FLOW_DIR)/issue_delay.tcl
estimate_parasitics -placement
repair_timing_helper {*}$::env(ROUTER_HOLD_ARGS)
detailed_placement
check_placement
