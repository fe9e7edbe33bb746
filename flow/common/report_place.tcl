# Placement timing and area report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set output [open $report w]

# Slack at each corner, in ps
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $output [format "%-6s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# List the worst setup paths by start and end point
set groups [list \
  "of all kinds" {} \
  "between registers" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "from inputs" [list -from [delete_from_list [all_inputs] [get_ports core_clk]]] \
  "to outputs" [list -to [all_outputs]]]
foreach {label selection} $groups {
  puts $output "\nWorst setup paths $label, slow corner (ps)"
  set paths [find_timing_paths -path_delay max -scenes slow {*}$selection \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $output [format "%8.1f  %-56s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Count cells by flavour, and the area of cells, taps and macros
set cells 0
set flavours {L 0 R 0 SL 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $output [format "\nCells %d, area %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $cells \
  [dict get $areas cells] [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $output [format "Core %.1f um2, utilization %.1f%% with taps and macros" $core_area \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
close $output

# Write the full reports of the worst paths
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/3_place_paths.rpt
puts "report: [exec cat $report]"
