# CORE CLOCK
# The tester shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports clk]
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

# Scan
# scan_en is an ordinary timed input here, with no case analysis: an ASAP7 clock gate whose test enable is held at 1 passes no edge in the timer, which would leave every gated register untimed.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {in_valid in_op[*] in_width[*] in_a[*] in_b[*] rst_n inj_valid inj_unit[*] inj_bit[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set result_ports [get_ports {out_data[*] out_par[*] out_err[*]}]
set_output_delay {*}$outside -max 2000 $result_ports
set_output_delay {*}$outside -min 0 $result_ports
