# CORE CLOCK
create_clock -name core_clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# Operands and opcode from the top's issue stage
set operand_ports [get_ports {in_valid in_op[*] in_width[*] in_a[*] in_b[*]}]
set_input_delay {*}$outside -max 300 $operand_ports
set_input_delay {*}$outside -min 0 $operand_ports

# Reset and injection
set control_ports [get_ports {rst_n inj_valid inj_unit[*] inj_bit[*]}]
set_input_delay {*}$outside -max 300 $control_ports
set_input_delay {*}$outside -min 0 $control_ports

# Results to the top's result stage
set result_ports [get_ports {out_data[*] out_par[*]}]
set_output_delay {*}$outside -max 300 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# Check flags, which the top gathers from all eight tiles before its check stage
set check_ports [get_ports {out_err[*]}]
set_output_delay {*}$outside -max 340 $check_ports
set_output_delay {*}$outside -min 0 $check_ports

# Scan
# scan_en stays free here, so that the shift paths get hold repair and the enable gets a buffer tree.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
