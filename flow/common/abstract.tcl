# Partition views for the top

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 910 "views: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# Copy the functional SDC without the clock's driving cell and the derates
# write_timing_model would count the driving cell into every arc of the
# view, so the top would read its clock-to-output and hold about 25 ps off.
# The top derates the view's arcs by its own 5%, so the copy leaves out the
# derates as well.
set source_sdc constraints/$design.func.sdc
set view_sdc $::env(RESULTS_DIR)/${design}_view.sdc
set input [open $source_sdc]
set output [open $view_sdc w]
set dropped {driver 0 derate 0}
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_driving_cell\s[^\[]*\[get_ports core_clk\]\s*$} $line]} {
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
if {[dict get $dropped driver] != 1 || [dict get $dropped derate] != 4} {
  utl::error FLW 911 "views: dropped $dropped lines from $source_sdc, expected one clock driver and four derates"
}

# Load the routed partition with one corner and its parasitics
# The clock tree is built, so the SDC counts the port budgets from the
# tree's mean arrival, and the view's arcs take in the tree's latency.
set stage $::env(ADM_VIEW_STAGE)
set ::clock_tree_built 1
load_design $stage.odb [file tail $view_sdc]
read_spef $::env(RESULTS_DIR)/$stage.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner
set lib_file $::env(RESULTS_DIR)/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib_file
puts "views: wrote $lib_file"

# Write the abstract once, from the slow session
if {$corner ne "slow"} {
  exit
}
set block [ord::get_db_block]
set die [$block getDieArea]
set scratch $::env(RESULTS_DIR)/${design}_bloated.lef
write_abstract_lef -bloat_occupied_layers $scratch

# Find the M6 corridors, which stay open for the top's wires
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "M6"} {
    lappend corridors [list [$box yMin] [$box yMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
if {[llength $corridors] == 0} {
  utl::error FLW 912 "views: found no M6 corridor"
}

# Replace the obstructions by M1 to M5 whole and M6 between the corridors
set width [ord::dbu_to_microns [$die xMax]]
proc rect {width y0 y1} {
  return [format "      RECT 0 %.3f %.3f %.3f ;" [ord::dbu_to_microns $y0] $width [ord::dbu_to_microns $y1]]
}
set input [open $scratch]
set text [read $input]
close $input
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  utl::error FLW 913 "views: no OBS section in $scratch"
}
set lines [list [string range $text 0 [expr {$obs_start - 1}]] "  OBS"]
foreach layer {M1 M2 M3 M4 M5} {
  lappend lines "    LAYER $layer ;" [rect $width [$die yMin] [$die yMax]]
}
lappend lines "    LAYER M6 ;"
set y [$die yMin]
foreach corridor $corridors {
  lassign $corridor low high
  lappend lines [rect $width $y $low]
  set y $high
}
lappend lines [rect $width $y [$die yMax]]
lappend lines "  END" "END $design" "" "END LIBRARY"

set lef_file $::env(RESULTS_DIR)/$design.lef
set output [open $lef_file w]
puts $output [join $lines "\n"]
close $output
file delete $scratch
puts [format "views: wrote %s, %.3f x %.3f um, M6 open at %s" $lef_file $width \
  [ord::dbu_to_microns [$die yMax]] \
  [join [lmap corridor $corridors {format "%.3f-%.3f" {*}[lmap y $corridor {ord::dbu_to_microns $y}]}] ", "]]
