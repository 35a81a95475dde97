# BLOCK CONSTRAINTS
source constraints/vxu_top_flow.sdc

# PORT BUDGETS AT THE CORNER OF EACH CHECK
# Sign-off times each corner in a session of its own, so a port's delay counts from the register nearest the mean
# clock arrival at that corner. The flow loads both corners at once, and the block's constraints then take the one
# register nearest the mean at both, whose latency at the fast corner may lie several ps from that of the register
# that sign-off takes there. The router's timer also reads an output's hold at the reference's late latency and its
# setup at the early latency, where sign-off reads hold at the early and setup at the late latency. Every port delay
# is therefore moved by the difference between the two readings of its reference, taken at the corner where its check
# binds: hold at fast, setup at slow. Sign-off times the ports with the block's constraints unchanged.
proc register_clock_arrival {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] at $scene"
  }
  list $early $late
}

# The register whose clock arrival, midway between early and late, lies nearest the mean of the clock's registers
# at one corner. Hardened blocks and clock gates are no registers of the tree.
proc register_nearest_mean {clock scene} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    lassign [register_clock_arrival $pin $clock $scene] early late
    lappend times [list [get_full_name $pin] [expr {($early + $late) / 2}] $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
  set ranked [lmap entry [lsort -index 0 $times] { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 2] }]
  lindex [lsort -real -index 0 $ranked] 0 1
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach {clock words} [list core_clk $core_outside axi_clk $axi_outside] {
    set reference [lindex $words 3]
    lassign [register_clock_arrival $reference $clock fast] early_fast late_fast
    lassign [register_clock_arrival $reference $clock slow] early_slow late_slow
    set hold_early [lindex [register_clock_arrival [register_nearest_mean $clock fast] $clock fast] 0]
    set setup_late [lindex [register_clock_arrival [register_nearest_mean $clock slow] $clock slow] 1]
    dict set ::port_shift $clock input_min [expr {$hold_early - $early_fast}]
    dict set ::port_shift $clock input_max [expr {$setup_late - $late_slow}]
    dict set ::port_shift $clock output_min [expr {$late_fast - $hold_early}]
    dict set ::port_shift $clock output_max [expr {$early_slow - $setup_late}]
    puts [format "%s port budgets moved by %+.1f / %+.1f ps (inputs, min / max), %+.1f / %+.1f ps (outputs)" $clock \
      {*}[dict values [dict get $::port_shift $clock]]]
  }

  proc shifted_input_delay {words clock max ports} {
    set_input_delay {*}$words -max [expr {$max + [dict get $::port_shift $clock input_max]}] $ports
    set_input_delay {*}$words -min [dict get $::port_shift $clock input_min] $ports
  }
  proc shifted_output_delay {words clock max ports} {
    set_output_delay {*}$words -max [expr {$max + [dict get $::port_shift $clock output_max]}] $ports
    set_output_delay {*}$words -min [dict get $::port_shift $clock output_min] $ports
  }

  # Core clock
  shifted_input_delay $core_outside core_clk 300 $issue_ports
  shifted_input_delay $core_outside core_clk 300 [get_ports rst_n]
  shifted_input_delay $core_outside core_clk 300 [get_ports [concat scan_en $core_scan_in]]
  shifted_output_delay $core_outside core_clk 340 $result_ports
  shifted_output_delay $core_outside core_clk 340 [get_ports err_irq]
  shifted_output_delay $core_outside core_clk 340 [get_ports $core_scan_out]

  # Register clock
  shifted_input_delay $axi_outside axi_clk 600 $axi_inputs
  shifted_input_delay $axi_outside axi_clk 300 [get_ports "scan_in\[$register_chain\]"]
  shifted_output_delay $axi_outside axi_clk 600 $axi_outputs
  shifted_output_delay $axi_outside axi_clk 340 [get_ports "scan_out\[$register_chain\]"]
}

# CROSSINGS BETWEEN THE CLOCKS
# The two clocks enter on separate pins and trees, so their registers share no clock path, and the flow's reading of
# the short crossing paths came out up to 8 ps above sign-off's at FF (respin: +8 ps in the flow, +0.1 ps at
# sign-off on u_clear_cross.stage1; derivative: -0.5 ps at sign-off). The flow's repair pads them to 10 ps more hold
# than the block's constraints ask. Sign-off times them with the block's 28 ps.
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks core_clk]
