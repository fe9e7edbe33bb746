# Flow check after global placement

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc_file $::env(SDC_FILE)
set failures {}

proc fail {check message} {
  global failures
  dict lappend failures $check $message
  if {[llength [dict get $failures $check]] <= 10} {
    puts "check_flow: ERROR $check: $message"
  }
}

# Load the placed netlist
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "check_flow: $design from $odb_file"

# Apply a deliberate fault to the loaded copy
if {[info exists ::env(FLOW_CASE)]} {
  puts "check_flow: applying $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
}

# Read the SDC and keep its messages
# OpenSTA only warns when a get_ports, get_pins or get_cells finds nothing,
# and the constraint is then silently dropped.
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[WARNING (STA-\d+)\] (.* not found\.)} $line -> id text]} {
    fail sdc "$id $text"
  }
}
puts "check_flow: $sdc_file read"

# Find unconstrained endpoints, unclocked registers and missing delays
utl::teeStringBegin
set clean [check_setup -verbose]
set messages [utl::teeStringEnd]
if {!$clean} {
  foreach line [split [string trim $messages] "\n"] {
    if {![string match " *" $line]} {
      fail constraints $line
    }
  }
  report_checks -unconstrained -path_delay max -group_path_count 5 -format end
} else {
  puts "check_flow: check_setup is clean"
}

# Check every macro for its place, overlaps and pins on tracks
# A pin lies on a track when its centre meets a track of its own layer, or
# one of the layer above, which then reaches it by a via.
proc on_track {layer shape} {
  set block [ord::get_db_block]
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  foreach candidate [list $layer $above] {
    if {$candidate eq "NULL" || [set grid [$block findTrackGrid $candidate]] eq "NULL"} {
      continue
    }
    if {[$candidate getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -integer -sorted $tracks $centre] >= 0} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail macros "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros [format "%s (%.3f %.3f %.3f %.3f) is not inside the core" $name \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
  }
  foreach other $macros {
    set area [$other getBBox]
    if {$other ne $inst && [$other getName] > $name && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
        && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if {[$layer getType] eq "ROUTING" && ![on_track $layer $shape]} {
        incr off
      }
    }
  }
  if {$off > 0} {
    fail macros "$name has $off pin shapes off the routing tracks"
  }
}
puts "check_flow: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
# Cells that placement added get their supplies at the flow's next
# global_connect, so the stored connection rules are applied first.
global_connect
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
puts "check_flow: $supplies supply pins checked"

# Report the verdict
if {[dict size $failures] > 0} {
  dict for {check items} $failures {
    puts "check_flow: $check: [llength $items] errors"
  }
  puts "check_flow: FAIL"
  exit 1
}
puts "check_flow: PASS"
