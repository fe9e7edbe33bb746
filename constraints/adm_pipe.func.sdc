# adm_pipe functional mode

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Descriptor and verdict, wired to the top ports
set top_port [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 600 $top_port
set_input_delay {*}$outside -min 0 $top_port
set top_port [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -max 600 $top_port
set_output_delay {*}$outside -min 0 $top_port

# Reset, credits, departures and configuration from top registers
set top_register [get_ports {core_rst_n credit_* depart_* cfg_hold cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 700 $top_register
set_input_delay {*}$outside -min 0 $top_register
set top_register [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max 700 $top_register
set_output_delay {*}$outside -min 0 $top_register

# Crossbar to and from top registers
set top_register [get_ports {xbar_egr_* xbar_ret_* xbar_eadj_*}]
set_input_delay {*}$outside -max 700 $top_register
set_input_delay {*}$outside -min 0 $top_register
set top_register [get_ports {xbar_req_* xbar_res_* xbar_adj_*}]
set_output_delay {*}$outside -max 700 $top_register
set_output_delay {*}$outside -min 0 $top_register

# Scan ports
# scan_en and scan_mode are left free in this mode, so that the paths they
# start are timed at speed and the flow repairs hold on the shift paths.
set scan_ports [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$outside -max 700 $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max 700 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
