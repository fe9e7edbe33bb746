# adm_pool scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high, and scan_mode stays high for the whole test.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every other port at 45% of the shift period
set inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en scan_mode}]]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
