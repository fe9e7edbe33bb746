# Functional ECO on a routed level

# ORFS has copied the released database to 6_1_fill.odb by now, and this
# hook writes that file again with the patch of flow/eco/cone_patch.py
# (ADM_ECO_PATCH): its gates are copied in, each changed register takes its
# new data net, and the gates that then drive nothing are removed. No cell
# of the released layout moves, and only the nets that the patch touches
# are routed again.
package require json
source flow/common/eco_route.tcl
set block [ord::get_db_block]
set channel [open $::env(ADM_ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set report [open $::env(REPORTS_DIR)/6_eco_patch.txt w]

# Note the filler masters, since the finish stage has no FILL_CELLS
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
remove_fillers
global_route -start_incremental

# Find an instance or net by its netlist name
# The database keeps the brackets of a flattened name escaped, and a port's
# bits plain.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# Map each patched net to a net of the database
# A cut is a released net, through a new inverter where the match is
# inverted. A copied gate drives a new net.
set nets {}
set touched {}
set destroyed {}
set old_nets {}
set added {}
set index 0
proc new_name {kind} {
  global index
  incr index
  return eco_${kind}_$index
}
foreach cut [dict get $patch cuts] {
  set released [find_object Net [dict get $cut released]]
  if {$released eq "NULL"} {
    utl::error FLW 980 "eco: no released net [dict get $cut released]"
  }
  if {[dict get $cut inverted]} {
    set name [new_name inverter]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $released
    [$inverter findITerm Y] connect $net
    lappend added $inverter
    lappend touched [$released getName]
    dict set nets [dict get $cut patched] $net
  } else {
    dict set nets [dict get $cut patched] $released
  }
}
foreach gate [dict get $patch gates] {
  set name [new_name gate]
  set master [[ord::get_db] findMaster [dict get $gate cell]]
  if {$master eq "NULL"} {
    utl::error FLW 981 "eco: no master [dict get $gate cell]"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [dict get $gate output]
  set net [odb::dbNet_create $block ${name}_net]
  dict set nets [dict get [dict get $gate pins] $output] $net
  dict set gate inst $inst
  lappend added $inst
  puts $report "added $name [dict get $gate cell] for [dict get $gate instance]"
  set gates_by_name($name) $gate
}

# Connect the copied gates
foreach inst $added {
  set name [$inst getName]
  if {![info exists gates_by_name($name)]} {
    continue
  }
  foreach {pin source} [dict get $gates_by_name($name) pins] {
    if {![dict exists $nets $source]} {
      utl::error FLW 982 "eco: patched net $source of $name has neither a cut nor a gate"
    }
    [$inst findITerm $pin] connect [dict get $nets $source]
    lappend touched [[dict get $nets $source] getName]
  }
}

# Move each changed register to its new data net
foreach change [dict get $patch changed_registers] {
  set flop [find_object Inst [dict get $change released_flop]]
  if {$flop eq "NULL"} {
    utl::error FLW 983 "eco: no register [dict get $change released_flop]"
  }
  set iterm [$flop findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets [dict get $change net]]
  lappend touched [$old getName] [[dict get $nets [dict get $change net]] getName]
  lappend old_nets [$old getName]
  puts $report "register [$flop getName] [dict get $change pin] from [$old getName] to [[dict get $nets [dict get $change net]] getName]"
}

# Remove the gates that drive nothing now
# The walk starts at the registers' old data nets: a gate whose every output
# net has no load and no port goes with those nets, and the nets at its
# inputs are looked at next.
set removed 0
set pending $old_nets
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq {} || $loads > 0} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set dead 0
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} {
    continue
  }
  puts $report "removed [$driver getName] [$master getName]"
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      lappend destroyed [$other getName]
      odb::dbNet_destroy $other
    }
  }
  odb::dbInst_destroy $driver
  set touched [concat $touched $inputs]
  set pending [concat $pending $inputs]
  incr removed
}
puts "eco: [llength $added] cells added, $removed removed"

# Place the new cells beside their pins without moving any other
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [$other getAvgXY] ok x y
        if {$ok} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 984 "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route the touched nets again
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $destroyed $name] >= 0} {
    continue
  }
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
}
puts "eco: [llength $rerouted] nets routed again"
foreach net $rerouted {
  puts $report "rerouted [$net getName]"
}
close $report
adm_eco_route $::env(REPORTS_DIR)/6_eco_patch_drc.rpt
filler_placement $fillers
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
