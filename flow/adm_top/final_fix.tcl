# adm_top shorts and trunk layers after the final ECO's route

# The final stage's ECO (flow/adm_top/final_eco.tcl) routes its changes
# twice in one session. On every trial of the top's third closure pass the
# second route left a short on M6 that its own report did not list:
# egr_data[21] ran 0.32 um into u_pipe1's M6 obstruction at the partition's
# west edge, where sign-off's routing check found it (runs/top_closure.rst).
# A third route of the nets in a short, in that same session, stopped the
# detailed router on signal 11 twice.
#
# This step runs in a session of its own on the ECO's database, between the
# ECO and the final report. The router's own check over the whole top lists
# the shorts; the signal nets in them lose their wires and are routed again
# (incremental global route on the partitions' stand-in views, then the
# detailed route on their own views, flow/common/eco_route.tcl), and the
# check runs again, for up to three rounds. Other classes of the check's
# markers are counted and left as they are. Before those rounds, the rails'
# via stacks go from under any stretch where a trunk or tap net left M6 and
# M7, and those nets are routed again (flow/adm_top/final_trunk.tcl). The
# database goes back to 6_1_fill.odb for the final report.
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

# Clear the grid where the trunk left M6 and M7, and route those nets again
source flow/adm_top/final_trunk.tcl
adm_trunk_crossings $::env(REPORTS_DIR)/6_2_fix_trunk_drc.rpt $log

# Route the nets of every short again
for {set round 1} {1} {incr round} {
  set report $::env(REPORTS_DIR)/6_2_fix_check_$round.rpt
  drt::check_drc -output_file $report
  lassign [adm_fix_shorts $report] nets classes
  puts "fix: round $round check: [expr {[dict size $classes] ? [join [lmap {class count} $classes {format "%d %s" $count $class}] {, }] : {no markers}}]"
  if {[llength $nets] == 0} {
    break
  }
  if {$round > 3} {
    puts "fix: [llength $nets] nets still in a short after three rounds: [join [lmap net $nets {$net getName}] {, }]"
    break
  }
  puts "fix: round $round routes again [join [lmap net $nets {$net getName}] {, }]"
  adm_eco_views_on
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  adm_open_scan_enables
  adm_eco_route $::env(REPORTS_DIR)/6_2_fix_drc_$round.rpt $log
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
