# Latest slow-corner arrival at every net of the released pool
# The ECO's patch finder (flow/eco/cone_patch.py --arrivals) prefers the
# released nets that settle earliest, since its gates add their delay after
# the latest of them. The start copy of the routed database is read with its
# extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/start.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
set out [open $::env(ADM_ECO_ARRIVALS) w]
set count 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    puts $out "[get_full_name $net] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
    incr count
  }
}
close $out
if {$count == 0} {
  utl::error FLW 985 "eco: no driven net found for the arrivals"
}
puts "eco: arrivals of $count nets in $::env(ADM_ECO_ARRIVALS)"
