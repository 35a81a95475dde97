# BLOCK CONSTRAINTS
source constraints/vxu_top_flow.sdc

# READY OUTPUTS
# s_axi_aresetn reaches the three ready outputs through one gate, and both port delays count from the same register
# domain reference. The router's timer takes that reference's late latency for the input and its early latency for
# the output, with no credit for the clock path that they share, where sign-off's timer takes the late latency at
# both ends. The flow therefore read the pass about 47 ps short of sign-off in the respin, and repair, which leaves
# port buffers as placed, stopped on it. The ready outputs' budgets here give back the reference's spread between
# its early and late latency, the largest over the loaded corners, so that the flow reads the pass as sign-off does.
# Their other paths start at registers and keep over 400 ps of slack. Sign-off times all of them unchanged.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $axi_outside] == 4} {
  set reference [lindex $axi_outside 3]
  set spread 0.0
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $reference
    set text [sta::redirect_string_end]
    if {![regexp {\(axi_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no axi_clk arrival at [get_full_name $reference] at $scene"
    }
    set spread [expr {max($spread, $late - $early)}]
  }
  set ready_ports [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
  set_output_delay {*}$axi_outside -max [expr {600 - $spread}] $ready_ports
  set_output_delay {*}$axi_outside -min $spread $ready_ports
  puts [format "ready outputs: %.1f ps of reference spread given back" $spread]
}

# CROSSINGS BETWEEN THE CLOCKS
# The two clocks enter on separate pins and trees, so their registers share no clock path, and the flow's reading of
# the short crossing paths came out up to 8 ps above sign-off's at FF (respin: +8 ps in the flow, +0.1 ps at
# sign-off on u_clear_cross.stage1; derivative: -0.5 ps at sign-off). The flow's repair pads them to 10 ps more hold
# than the block's constraints ask. Sign-off times them with the block's 28 ps.
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks core_clk]
