# Routing of an ECO

# Route the open nets again, and once more past pins without access
# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the ECO did not touch. The net's wires go, and
# the route runs again with it open. The router's messages are read back
# from the session's log, by default the final stage's ECO log.
proc adm_eco_route {report {log ""}} {
  set block [ord::get_db_block]
  if {$log eq ""} {
    set log $::env(LOG_DIR)/6_1_fill.tmp.log
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set start [file size $log]
    global_route -end_incremental
    adm_eco_views_off
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      return
    }
    flush stdout
    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    # The router names such a pin in one of two forms, by version
    set pins [concat [regexp -all -inline {No access point for (\S+)/([^/\s]+) } $text] \
      [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text]]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 4} {
      error "eco: detailed route failed: $message"
    }
    adm_eco_views_on
    global_route -start_incremental
    foreach {match inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name for a pin without access"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $inst_name/$pin_name has no access point, [$net getName] opened again"
    }
  }
}

# Views for the global route
# A level whose global route needs other views of its blocks than the
# detailed route defines adm_eco_views (flow/adm_top/eco_views.tcl); on the
# other levels these do nothing.
proc adm_eco_views_on {} {
  if {[info procs ::adm_eco_views] ne ""} {
    adm_eco_views on
  }
}
proc adm_eco_views_off {} {
  if {[info procs ::adm_eco_views] ne ""} {
    adm_eco_views off
  }
}

# Nets that the last route left with a violation
proc adm_violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $channel
  return $nets
}
