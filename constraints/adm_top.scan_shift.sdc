# adm_top scan shift mode

# core_clk and ahb_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]
# scan_mode stays high for the whole test
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set clock_ports [get_ports {core_clk ahb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# AHB ports at 40% of the shift period
set ahb_ports [get_ports {ahb_rst_n ahb_hsel ahb_haddr[*] ahb_hwrite ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 4000 $ahb_ports
set_input_delay {*}$ahb_outside -min 0 $ahb_ports
set ports [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb_outside -max 4000 $ports
set_output_delay {*}$ahb_outside -min 0 $ports

# The ahb_clk scan chain's ports at 40% of the shift period
# Chain 6 (SCAN_CHAINS in flow/adm_top/config.mk) runs through ahb_clk flops
# only: scan_in[6] feeds its first flop, and scan_out[6] is its last flop's
# QN. Counted from ahb_clk, both port paths stay on one clock and keep their
# hold checks, which the hold false paths between the clocks below would
# otherwise cut.
set ahb_scan_in [get_ports {scan_in[6]}]
set ahb_scan_out [get_ports {scan_out[6]}]
set_input_delay {*}$ahb_outside -max 4000 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 4000 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out

# Every other port at 40% of the shift period
set ports [delete_from_list [all_inputs] [concat $clock_ports $ahb_ports $ahb_scan_in [get_ports {scan_en scan_mode}]]]
set_input_delay {*}$core_outside -max 4000 $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [delete_from_list [get_ports {verdict*_valid verdict*_data[*] pool_status[*] scan_out[*]}] $ahb_scan_out]
set_output_delay {*}$core_outside -max 4000 $ports
set_output_delay {*}$core_outside -min 0 $ports

# Crossings between core_clk and ahb_clk
# The functional crossings keep their synchronizers in shift, and the two
# clocks stay asynchronous. Each direction is bounded to one shift period.
# Every port counts from the clock of the registers behind it, so no port
# path is a crossing.

# AHB to core within one shift period
set_max_delay -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk] 10000
# AHB to core has no hold relation, the clocks being asynchronous
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Core to AHB within one shift period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk] 10000
# Core to AHB has no hold relation, the clocks being asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
