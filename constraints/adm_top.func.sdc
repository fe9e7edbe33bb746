# adm_top functional mode

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ahb_clk
create_clock -name ahb_clk -period 2000 [get_ports ahb_clk]
set_clock_uncertainty -setup 35 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_ports [get_ports {core_clk ahb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# core_clk: descriptors in, verdicts out
set ports [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core_outside -max 530 $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [get_ports {verdict*_valid verdict*_data[*]}]
set_output_delay {*}$core_outside -max 530 $ports
set_output_delay {*}$core_outside -min 0 $ports

# core_clk: credits and departures from the buffer manager
set ports [get_ports {credit*_valid credit*_data[*] depart*_valid depart*_data[*]}]
set_input_delay {*}$core_outside -max 590 $ports
set_input_delay {*}$core_outside -min 0 $ports

# core_clk: pool status
set ports [get_ports {pool_status[*]}]
set_output_delay {*}$core_outside -max 640 $ports
set_output_delay {*}$core_outside -min 0 $ports

# core_clk: reset at half the period
set_input_delay {*}$core_outside -max 588 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# core_clk: scan ports
# scan_en and scan_mode are static in this mode. They are left free so that
# the flow times their paths at speed and repairs hold on the shift paths.
# The 250 ps outside leave the top about 450 ps to spread them over the die
# within the 700 ps that the partitions assume at their scan pins.
# scan_in[6] and scan_out[6] belong to the ahb_clk chain and count from
# ahb_clk (below).
set ahb_scan_in [get_ports {scan_in[6]}]
set ahb_scan_out [get_ports {scan_out[6]}]
set ports [delete_from_list [get_ports {scan_en scan_mode scan_in[*]}] $ahb_scan_in]
set_input_delay {*}$core_outside -max 250 $ports
set_input_delay {*}$core_outside -min 0 $ports
set ports [delete_from_list [get_ports {scan_out[*]}] $ahb_scan_out]
set_output_delay {*}$core_outside -max 250 $ports
set_output_delay {*}$core_outside -min 0 $ports

# ahb_clk: AHB-Lite slave
set ports [get_ports {ahb_hsel ahb_haddr[*] ahb_hwrite ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 800 $ports
set_input_delay {*}$ahb_outside -min 0 $ports
set ports [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb_outside -max 800 $ports
set_output_delay {*}$ahb_outside -min 0 $ports

# ahb_clk: reset at half the period
set_input_delay {*}$ahb_outside -max 1000 [get_ports ahb_rst_n]
set_input_delay {*}$ahb_outside -min 0 [get_ports ahb_rst_n]

# ahb_clk: the ports of the ahb_clk scan chain
# Chain 6 (SCAN_CHAINS in flow/adm_top/config.mk) runs through ahb_clk flops
# only: scan_in[6] feeds its first flop, and scan_out[6] is its last flop's
# QN, which toggles in this mode too. Counted from ahb_clk, both port paths
# stay on one clock and keep their hold checks, which the hold false paths
# between the clocks below would otherwise cut. They take the 250 ps of the
# other scan ports.
set_input_delay {*}$ahb_outside -max 250 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 250 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out

# Crossings between core_clk and ahb_clk
# A level crosses through the two-flop synchronizer of rtl/adm_sync.sv. The
# request bus of the AHB side and the read data of the core side are loaded
# with their level and then held, so each is stable for at least two cycles
# of the receiving clock before the synchronized level qualifies it. Each
# direction is bounded to one period of the receiving clock, which keeps a
# bus settled a full cycle before its level is seen. Every port counts from
# the clock of the registers behind it, so no port path is a crossing, except
# scan_en, held at 0 in sign-off, whose at-speed paths in the flow also reach
# the ahb_clk flops' scan enables.

# AHB to core within one core_clk period
set_max_delay -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk] 1176
# AHB to core has no hold relation, the clocks being asynchronous
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Core to AHB within one ahb_clk period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk] 2000
# Core to AHB has no hold relation, the clocks being asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
