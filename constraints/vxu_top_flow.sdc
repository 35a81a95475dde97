# CORE CLOCK
create_clock -name core_clk -period 680 [get_ports clk]

# REGISTER CLOCK
# s_axi_aclk is clk divided by two in the core's clock controller, so both clocks start at 0 and stay related.
create_clock -name axi_clk -period 1360 -waveform {0 680} [get_ports s_axi_aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may lie 20 ps apart in either direction, so every path between the clocks carries that as well.
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Clocks stay ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Issue from the scheduler
set issue_ports [get_ports {iss_valid iss_op[*] iss_width[*] iss_src_a[*] iss_src_b[*]}]
set_input_delay {*}$core_outside -max 300 $issue_ports
set_input_delay {*}$core_outside -min 0 $issue_ports

# Core reset
set_input_delay {*}$core_outside -max 300 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Results to the bypass network
set result_ports [get_ports {res_valid res_data[*] res_par[*] res_chk_valid res_chk_err}]
set_output_delay {*}$core_outside -max 340 $result_ports
set_output_delay {*}$core_outside -min 0 $result_ports

# Interrupt
set_output_delay {*}$core_outside -max 340 [get_ports err_irq]
set_output_delay {*}$core_outside -min 0 [get_ports err_irq]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 600 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 600 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan
# The last chain holds the register domain's flops, and every other chain is in the core domain.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 300 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 340 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max 300 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$axi_outside -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$axi_outside -max 340 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$axi_outside -min 0 [get_ports "scan_out\[$register_chain\]"]

# Scan data moves only in shift mode, whose constraints time these ports at the shift rate. In functional operation
# scan_en leaves every scan input unread and nothing outside reads a scan output, so only their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# SCAN ENABLE
# scan_en stays free, so the clock gates pass edges in the timer and the shift paths get hold repair. It changes only
# at the shift rate, so its setup gets five cycles, counted like its hold by the capturing clock of either domain.
set_multicycle_path -setup -end 5 -from [get_ports scan_en]
set_multicycle_path -hold -end 4 -from [get_ports scan_en]
