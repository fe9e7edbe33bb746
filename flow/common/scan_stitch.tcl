# Scan chain stitching

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Chains as clock:scan_in:scan_out, one for each clock domain
set chains core_clk:scan_in:scan_out
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chains $::env(SCAN_CHAINS)
}
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
set enable_name scan_en
if {[info exists ::env(SCAN_ENABLE)] && $::env(SCAN_ENABLE) ne ""} {
  set enable_name $::env(SCAN_ENABLE)
}

# Return the driving output pin of a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers, inverters and clock gates to a port
# Returns the port name and the number of inversions, or an empty port name
# when logic of another kind drives the net.
proc scan_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set input A
      incr inversions
    } elseif {[regexp {^ICG} $master]} {
      set input CLK
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return [list {} $inversions]
}

# Order flops in serpentine bands and return the order and its length
# Each flop is {name x y}. The chain starts at the corner given by
# from_top and from_east, and the bands alternate in direction.
proc scan_serpentine {flops band from_top from_east start_pin end_pin} {
  set banded {}
  foreach flop $flops {
    lassign $flop name x y
    set index [expr {int($y / $band)}]
    dict lappend banded $index $flop
  }
  set indices [lsort -integer [dict keys $banded]]
  if {$from_top} {
    set indices [lreverse $indices]
  }

  set order {}
  set eastward [expr {!$from_east}]
  foreach index $indices {
    set band_flops [lsort -real -index 1 [dict get $banded $index]]
    if {!$eastward} {
      set band_flops [lreverse $band_flops]
    }
    lappend order {*}$band_flops
    set eastward [expr {!$eastward}]
  }

  # Add up the Manhattan length, with the pin wires when the pins are placed
  set length 0
  set previous $start_pin
  foreach flop $order {
    lassign $flop name x y
    if {$previous ne {}} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  if {$end_pin ne {}} {
    set length [expr {$length + abs([lindex $end_pin 0] - [lindex $previous 0]) + abs([lindex $end_pin 1] - [lindex $previous 1])}]
  }
  return [list $length $order]
}

# Return the centre of a placed port, or an empty list
proc scan_pin_location {bterm} {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains [dict create]
set left_out 0
set unplaced 0
set inverted {}
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict lappend by_clock [[$inst findITerm CLK] getNet] $inst
}
if {$unplaced > 0} {
  utl::error FLW 911 "scan: $unplaced scan flops are not placed, so they cannot be ordered"
}
dict for {clock_net insts} $by_clock {
  lassign [scan_root $clock_net] root inversions
  if {$root eq "" || $inversions % 2} {
    lappend inverted "[$clock_net getName] ([llength $insts] flops)"
    continue
  }
  dict lappend domains $root {*}$insts
}
if {[llength $inverted] > 0} {
  utl::error FLW 912 "scan: flops on a clock that is inverted or not traced to a port: [join $inverted {, }]"
}
puts "scan: $left_out scan flops left out by SCAN_EXCLUDE"

# Every domain must have a chain
set chain_clocks {}
foreach chain $chains {
  lappend chain_clocks [lindex [split $chain :] 0]
}
dict for {clock insts} $domains {
  if {$clock ni $chain_clocks} {
    utl::error FLW 915 "scan: [llength $insts] scan flops on $clock have no chain in SCAN_CHAINS"
  }
}

set enable_net [[$block findBTerm $enable_name] getNet]
set reconnected 0

# Stitch each chain
foreach chain $chains {
  lassign [split $chain :] clock in_name out_name
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 913 "scan: no port $in_name or $out_name"
  }
  if {![dict exists $domains $clock]} {
    utl::error FLW 914 "scan: no scan flops in the $clock domain"
  }
  set insts [dict get $domains $clock]

  # Take the centre of each flop
  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Try band heights of 2 to 40 rows and each starting corner, keep the shortest
  set start_pin [scan_pin_location $in_port]
  set end_pin [scan_pin_location $out_port]
  set length {}
  foreach rows {2 4 6 8 10 12 16 20 24 32 40} {
    foreach from_top {0 1} {
      foreach from_east {0 1} {
        lassign [scan_serpentine $flops [expr {$rows * $row_height}] $from_top $from_east $start_pin $end_pin] \
          trial_length trial_order
        if {$length eq {} || $trial_length < $length} {
          set length $trial_length
          set order $trial_order
          set band_rows $rows
        }
      }
    }
  }

  # Connect scan_in to the first SI
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${in_name}_chain]
    $in_port connect $net
  }
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]

    # Chain SI to the previous QN
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net

    # Put SE on the enable when the swap left it elsewhere
    set se [$inst findITerm SE]
    set root {}
    if {[$se getNet] ne "NULL"} {
      lassign [scan_root [$se getNet]] root inversions
    }
    if {$root ne $enable_name || $inversions % 2} {
      $se disconnect
      $se connect $enable_net
      incr reconnected
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $flop 0]_scan]
      [$inst findITerm QN] connect $net
    }
  }

  # Move scan_out from its tie cell to the last QN
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL"} {
    set tie [scan_driver $old]
    if {$tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts [format "scan: chain %s to %s on %s, %d flops, bands of %d rows, %.1f um of wire estimated" \
    $in_name $out_name $clock [llength $order] $band_rows [ord::dbu_to_microns [expr {round($length)}]]]
}

puts "scan: $reconnected scan enables moved to $enable_name"
