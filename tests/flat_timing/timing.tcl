# Flat timing of adm_top in one mode and corner

set check flat_timing
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source tests/flat_timing/load.tcl

# Measure setup and hold
progress "timing"
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
progress [format "setup %.1f ps, TNS %.1f ps" $setup $setup_total]
progress [format "hold %.1f ps, TNS %.1f ps" $hold $hold_total]

# Record the figures for the summary table
set channel [open $::env(FLAT_SUMMARY) w]
puts $channel [join [list $mode $spef_corner [format %.1f $setup] [format %.1f $setup_total] \
  [format %.1f $hold] [format %.1f $hold_total] [llength $unannotated]] \t]
close $channel

# Print the worst path of each failing side
foreach {side slack name} [list max $setup setup min $hold hold] {
  if {$slack >= 0} {
    continue
  }
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set endpoint [get_property $end endpoint]
  fail_item [format "%s slack %.1f ps from %s to %s" $name $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
  report_checks -path_delay $side -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

finish
