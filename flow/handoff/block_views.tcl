# Block views of adm_top

source flow/handoff/liberty.tcl
set build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# Copy the functional SDC without drivers and derates
# write_timing_model would count a port's driving cell into every arc of
# the view, the clock's most of all. The derates are left out as in the
# partitions' views, because the tool that reads a view applies its own.
set source_sdc constraints/adm_top.func.sdc
set view_sdc $out/work/adm_top_view_$corner.sdc
set input [open $source_sdc]
set output [open $view_sdc w]
set dropped {driver 0 derate 0}
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    dict incr dropped driver
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    dict incr dropped derate
    continue
  }
  puts $output $line
}
close $input
close $output
if {[dict get $dropped driver] != 2 || [dict get $dropped derate] != 4} {
  puts "block_views: ERROR dropped $dropped lines from $source_sdc, expected two drivers and four derates"
  exit 1
}

# Load the routed top on the partitions' views of this corner
# The kit puts timing groups on some output pins, and every read warns of them.
suppress_msg 1212
read_db $::env(HANDOFF_TOP_ODB)
foreach file [kit_liberty $corner] {
  read_liberty $file
}
foreach partition {adm_pipe adm_pool} {
  read_liberty $out/$partition/${partition}_$corner.lib
}
read_spef $out/adm_top/adm_top_$corner.spef

# Count the budgets from the built tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
set lib_file $out/adm_top/adm_top_$corner.lib
write_timing_model -library_name adm_top_$corner -cell_name adm_top $lib_file
puts "block_views: wrote $lib_file"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  set lef_file $out/adm_top/adm_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "block_views: wrote $lef_file"
}
puts "block_views: PASS"
