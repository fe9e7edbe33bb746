# adm_top slew repair after the hold round

# Runs on the hold round's database (flow/adm_top/final_hold.tcl) in a
# session of its own, before the trunk and short fixes, and writes
# 6_1_fill.odb again. The hold round sizes buffers by their output slew, but
# a crossbar merge from south of the pool can drive its AO221 north of it
# from an AO222x2, which has no stronger size, over about 125 um of M7. On
# the first top of the epoch rule sign-off read 0.3678 ns at _7099_/C, the
# far end of the AO222x2 _7098_'s wire, and four more such pins at 0.3235 to
# 0.3485 ns, against 0.32 ns at the slow corner.
#
# Each signal net whose worst pin on the extracted wires is over 288 ps
# (10% under the limit) is mended at its driver: a buffer or an inverter
# takes the smallest stronger size of its threshold voltage that brings the
# worst pin to 224 ps or the strongest one, and any other driver gets a
# BUFx12f of its threshold voltage beside it, which then drives the net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/common/eco_route.tcl
source flow/adm_top/eco_views.tcl
source flow/adm_top/eco_scan_enables.tcl
source flow/adm_top/eco_slew.tcl
source flow/common/clock_edit.tcl
set block [ord::get_db_block]

# Worst slew over a net's standard cell pins, in ps
# A partition's input pins carry no slew limit in its view, and the
# partition's own sign-off times its inputs from the transition budget.
proc adm_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet [adm_slew_sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Extract the routed wires
adm_eco_extract 6_eco_slew

# Note every cell and its master, so that new and resized cells are found
set masters {}
set spacers {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers [[$inst getMaster] getName]
  }
}
set spacers [lsort -unique $spacers]

# Find the nets over the trigger
set trigger 288.0
set target 224.0
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
    continue
  }
  set slew [adm_net_slew $net]
  if {$slew <= $trigger} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    puts [format "eco: slew %s %.1f ps, driven by a port or a partition, left as it is" [$net getName] $slew]
    continue
  }
  lappend over [list $net $driver $slew]
}
puts "eco: [llength $over] nets over [format %.0f $trigger] ps of slew to mend"
if {[llength $over] == 0} {
  exit
}

# Open the round: fillers out, stand-in views in, incremental global route
remove_fillers
adm_eco_views on
global_route -start_incremental

# Mend each net at its driver
foreach item $over {
  lassign $item net driver slew
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master match kind drive fast vt]} {
    # Size a buffer or inverter up, weakest candidate first
    set candidates {}
    foreach lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {[regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $name match size strong]
          && ($size > $drive || ($size == $drive && $strong eq "f" && $fast eq ""))} {
        lappend candidates [list [expr {$size + ($strong eq "f" ? 0.5 : 0)}] $lib_cell]
      }
    }
    foreach candidate [lsort -real -index 0 -unique $candidates] {
      replace_cell [get_cells [adm_slew_sta_name [$inst getName]]] [lindex $candidate 1]
      if {[adm_net_slew $net] <= $target} {
        break
      }
    }
    puts [format "eco: slew %s %.1f ps at %s (%s), now %s %.1f ps" [$net getName] $slew \
      [$inst getName] $master [[$inst getMaster] getName] [adm_net_slew $net]]
    continue
  }

  # Put a BUFx12f beside any other driver, on a new net from the driver
  regexp {_ASAP7_75t_(L|R|SL)$} $master match vt
  set buffer_name slew_buffer_[$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt] $buffer_name]
  set inner [odb::dbNet_create $block ${buffer_name}_net]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "eco: slew %s %.1f ps at %s (%s), now driven by %s" [$net getName] $slew \
    [$inst getName] $master $buffer_name]
}

# Legalize the new and resized cells only, and route their nets again
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $moved] new or resized cells, [llength $nets] nets routed again"
adm_open_scan_enables
adm_eco_route $::env(REPORTS_DIR)/6_eco_slew_drc.rpt $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
filler_placement $spacers
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
