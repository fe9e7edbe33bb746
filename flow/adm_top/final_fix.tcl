# adm_top shorts and trunk layers after the final ECO's route

# The final stage's ECO routes leave shorts on M6 that their own reports do
# not list: on every trial of the top's third closure pass, egr_data[21] ran
# 0.32 um into u_pipe1's M6 obstruction at the partition's west edge, where
# sign-off's routing check found it (runs/top_closure.rst).
#
# These steps run between the ECO and the final report, each in a session
# of its own with at most one detailed route. On the first top of the epoch
# rule, a second route in a session stopped the router on signal 11 in
# drt::FlexDR::guideTilesFlow, in the hold round and in a round on shorts
# alike, each after 21 shorts on M6 at its 3rd iteration, where the first
# route of each session ran through. ADM_FIX_STEP names the step:
#   clock  routes again each trunk or tap net that left M6 and M7 away from
#          its pins, with the signal nets of a corridor along each such
#          stretch held out (flow/adm_top/final_clock.tcl)
#   held   puts the held signal nets back and routes them away from the
#          clock nets' new guides
#   N      routes again the signal nets in the shorts of check N (1 to 3)
# From the held step on, each step ends with the router's own check over
# the whole top, which the next step reads; other classes of its markers
# are counted and left as they are. A route runs on the partitions' stand-in views for the
# incremental global route and on their own views for the detailed route
# (flow/common/eco_route.tcl). The database goes back to 6_1_fill.odb for
# the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/common/eco_route.tcl
source flow/adm_top/eco_views.tcl
source flow/adm_top/eco_scan_enables.tcl
set block [ord::get_db_block]
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log

# Signal nets named in the shorts of a check report, and the count of
# markers by class
proc adm_fix_shorts {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  set classes {}
  foreach {match class sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
    dict incr classes [string trim $class]
    if {[string trim $class] ne "Short"} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 970 "fix: no net $name from $report"
      }
      if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  if {[regexp -all {violation type:} $text] != [tcl::mathop::+ 0 {*}[dict values $classes]]} {
    utl::error FLW 971 "fix: unparsed markers in $report"
  }
  return [list $nets $classes]
}

# Block M7 beside each short of a signal net with a partition's M6
# The router reaches a partition's edge pin from an M7 track just inside the
# partition, and the M6 enclosure of its via to M6 then lies in the
# partition's M6 obstruction. At u_pipe2's east edge, between the edge and a
# VSS stripe 0.16 um east of it, the hold round and a round on shorts
# both routed net2871 so.
# A small M7 blockage, 0.3 um and 0.45 um around the short, stands for the
# round's route and goes before the check.
proc adm_fix_edge_blocks {report} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set blocks {}
  set pattern {violation type: Short\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    if {$layer ne "M6" || ![regexp {inst:(\S+)} $sources -> inst_name] || ![regexp {net:\S+} $sources]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [list [ord::microns_to_dbu [expr {$x0 - 0.3}]] [ord::microns_to_dbu [expr {$y0 - 0.45}]] \
      [ord::microns_to_dbu [expr {$x1 + 0.3}]] [ord::microns_to_dbu [expr {$y1 + 0.45}]]]
    lappend blocks [odb::dbObstruction_create $block $m7 {*}$box]
    puts [format "fix: M7 blocked at %.3f %.3f to %.3f %.3f beside %s" \
      {*}[lmap value $box {ord::dbu_to_microns $value}] $sources]
  }
  return $blocks
}

set step $::env(ADM_FIX_STEP)
if {$step eq "clock"} {
  # Route the trunk and tap nets that left M6 and M7 with their corridors
  # clear
  source flow/adm_top/final_clock.tcl
  foreach old [glob -nocomplain $::env(REPORTS_DIR)/6_2_fix_check_*.rpt] {
    file delete $old
  }
  adm_clock_route $::env(REPORTS_DIR)/6_2_fix_clock_drc.rpt $log
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
} elseif {$step eq "held"} {
  # Route the held signal nets away from the clock's new wires
  source flow/adm_top/final_clock.tcl
  adm_clock_release $::env(REPORTS_DIR)/6_2_fix_held_drc.rpt $log
  set next 1
} elseif {$step in {1 2 3}} {
  # Route the nets of the last check's shorts again
  set last $::env(REPORTS_DIR)/6_2_fix_check_$step.rpt
  if {![file exists $last]} {
    utl::error FLW 972 "fix: no check report $last"
  }
  set next [expr {$step + 1}]
  lassign [adm_fix_shorts $last] nets classes
  if {[llength $nets] == 0} {
    puts "fix: round $step: no signal net in a short"
    file copy -force $last $::env(REPORTS_DIR)/6_2_fix_check_$next.rpt
    exit
  }
  puts "fix: round $step routes again [join [lmap net $nets {$net getName}] {, }]"
  adm_eco_views_on
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  adm_open_scan_enables
  set edge_blocks [adm_fix_edge_blocks $last]
  adm_eco_route $::env(REPORTS_DIR)/6_2_fix_drc_$step.rpt $log
  foreach edge_block $edge_blocks {
    odb::dbObstruction_destroy $edge_block
  }
} else {
  utl::error FLW 973 "fix: ADM_FIX_STEP is '$step', not clock, held, 1, 2 or 3"
}

# Check the whole top and note the shorts for the next step
set report $::env(REPORTS_DIR)/6_2_fix_check_$next.rpt
drt::check_drc -output_file $report
lassign [adm_fix_shorts $report] nets classes
puts "fix: check $next: [expr {[dict size $classes] ? [join [lmap {class count} $classes {format "%d %s" $count $class}] {, }] : {no markers}}]"
if {[llength $nets] && $next > 3} {
  puts "fix: [llength $nets] nets still in a short after three rounds: [join [lmap net $nets {$net getName}] {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
