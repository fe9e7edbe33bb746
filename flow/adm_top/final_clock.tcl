# adm_top clock corridors: the trunk and taps routed ahead of the signals

# The trunk and tap nets route on M6 and M7, but the routes that build the
# top route them in the same pass as the signal nets, which can take the
# tracks that a clock net needs first. The clock net then runs below M6.
# Three places do so on the top of the partitions' present outlines:
# - Each pipe's clock pin is on M4 at the pipe's edge facing the channel
#   beside the pool, 1.92 um from the corner at the band. The pipes' tap
#   reaches it down the channel, whose M7 tracks beside the pipes carry the
#   crossbar's wires between the areas north and south of the pool.
# - In the west channel only two M7 tracks lie between the pipes' edge and
#   the VSS stripe next to it.
# - North of the pool, the crossbar's M7 wires step down to M6 beside their
#   registers, across the M6 tracks where the trunk runs to the registers'
#   branches.
#
# Two sessions route the clock first. The "clock" step finds each wire of a
# trunk or tap net off M6-M7 that the clock report counts (away from the
# net's pins, longer than a jog and not under a single M7 stripe), and
# takes out of the database, for one route, the signal nets with wires or
# vias in a corridor along it, on M7 beside a vertical stretch and on M6
# beside a horizontal one. It routes the clock net again, the
# tap nets with their partitions on views whose clock arcs are
# combinational, as the main global route does (flow/adm_top/grt_post.tcl),
# so that the global router keeps them on the clock layers. The "held" step
# puts the signal nets back, each built again with its own terminals, and
# routes them around the clock's new wires.

# The clock report's allowances
set ::adm_clock_reach [ord::microns_to_dbu 2.0]
set ::adm_clock_jog [ord::microns_to_dbu 0.25]

# Corridor around a stray wire: across it, and beyond its ends
set ::adm_clock_across [ord::microns_to_dbu 0.35]
set ::adm_clock_along [ord::microns_to_dbu 0.5]

# The file of the signal nets that the clock step takes out
set ::adm_clock_held_file $::env(RESULTS_DIR)/6_2_fix_clock_held.tcl

# The x spans of the power grid's M7 stripes, widened by a jog
proc adm_clock_stripes {} {
  set stripes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend stripes [list [expr {[$wire xMin] - $::adm_clock_jog}] [expr {[$wire xMax] + $::adm_clock_jog}]]
        }
      }
    }
  }
  return $stripes
}

# Wires of a net below M6 that the clock report counts as off its range
proc adm_clock_strays {net stripes} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set strays {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set layer {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne {} && $layer ni {M6 M7}} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set near 0
        foreach pin $pins {
          lassign $pin left bottom right top
          if {max($left - $x0, 0, $x0 - $right, $left - $x1, 0, $x1 - $right) <= $::adm_clock_reach
              && max($bottom - $y0, 0, $y0 - $top, $bottom - $y1, 0, $y1 - $top) <= $::adm_clock_reach} {
            set near 1
          }
        }
        set under 0
        if {$y0 == $y1} {
          foreach stripe $stripes {
            lassign $stripe left right
            if {min($x0, $x1) >= $left && max($x0, $x1) <= $right} {
              set under 1
            }
          }
        }
        if {!$near && !$under && $length > $::adm_clock_jog} {
          lappend strays [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      }
      set last $point
    }
  }
  return $strays
}

# Trunk and tap nets with strays, as a dictionary of their strays
proc adm_clock_find {stripes} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_(trunk|tap)_} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set strays [adm_clock_strays $net $stripes]
    if {[llength $strays]} {
      dict set found $net $strays
    }
  }
  return $found
}

proc adm_clock_print {found verb} {
  dict for {net strays} $found {
    foreach stray $strays {
      lassign $stray layer x0 y0 x1 y1
      puts [format "clock: %s %s on %s at %.3f %.3f to %.3f %.3f" [$net getName] $verb $layer \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
}

# Signal nets with wires or vias on a corridor's layer in it
# A corridor is a box and the layer that the clock net runs on there.
proc adm_clock_corridor_nets {corridors} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    set layer {}
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set last {}
        continue
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set below $layer
        set layer [[$decoder getLayer] getName]
        if {$last eq {}} {
          continue
        }
        set segment [list {*}$last {*}$last]
        set layers [list $below $layer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$last eq {}} {
          set last $point
          continue
        }
        set segment [list {*}$last {*}$point]
        set layers [list $layer]
        set last $point
      } else {
        continue
      }
      lassign $segment x0 y0 x1 y1
      foreach corridor $corridors {
        lassign $corridor left bottom right top corridor_layer
        if {$corridor_layer in $layers && max($x0, $x1) >= $left && min($x0, $x1) <= $right
            && max($y0, $y1) >= $bottom && min($y0, $y1) <= $top} {
          set hit 1
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

# Corridor of a stray: along its run and across it by a few tracks, on M6
# for a horizontal run and on M7 for a vertical one
proc adm_clock_corridor {stray} {
  lassign $stray layer x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list [expr {$x0 - $::adm_clock_along}] [expr {$y0 - $::adm_clock_across}] \
      [expr {$x1 + $::adm_clock_along}] [expr {$y1 + $::adm_clock_across}] M6]
  }
  return [list [expr {$x0 - $::adm_clock_across}] [expr {$y0 - $::adm_clock_along}] \
    [expr {$x1 + $::adm_clock_across}] [expr {$y1 + $::adm_clock_along}] M7]
}

# Read the partitions' views with combinational clock arcs, for the clock
# nets' global route (written by flow/adm_top/fastroute.tcl)
proc adm_clock_tap_views {} {
  foreach name {adm_pipe adm_pool} {
    if {[[ord::get_db] findMaster ${name}_tap] eq "NULL"} {
      utl::error FLW 980 "clock: no master ${name}_tap in the database"
    }
    foreach corner $::env(CORNERS) {
      set file $::env(RESULTS_DIR)/${name}_tap_$corner.lib
      if {![file exists $file]} {
        utl::error FLW 981 "clock: no $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# The clock step: hold the corridors' signal nets out and route the clock
proc adm_clock_route {report log} {
  set block [ord::get_db_block]
  set stripes [adm_clock_stripes]
  set found [adm_clock_find $stripes]
  adm_clock_print $found found
  set boxes {}
  dict for {net strays} $found {
    foreach stray $strays {
      lappend boxes [adm_clock_corridor $stray]
    }
  }

  # Take the corridors' signal nets out, with a record of their terminals
  set held {}
  set text "# Signal nets held out of the clock step's route (flow/adm_top/final_clock.tcl)\n"
  if {[llength $boxes]} {
    foreach net [adm_clock_corridor_nets $boxes] {
      if {[llength [$net getBTerms]] || [$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL"} {
        puts "clock: [$net getName] stays, since it has a port, dont_touch or a rule"
        continue
      }
      set terms [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      append text [list adm_clock_hold [$net getName] $terms] \n
      lappend held $net
    }
  }
  set output [open $::adm_clock_held_file w]
  puts -nonewline $output $text
  close $output
  puts "clock: [dict size $found] trunk and tap nets off M6-M7 away from their pins,\
    [llength $held] signal nets held out: [join [lmap net $held {$net getName}] {, }]"
  if {[dict size $found] == 0} {
    return
  }
  foreach net $held {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }

  # Route the clock nets again, on views whose clock pins end no arc
  adm_clock_tap_views
  set ::adm_eco_view_kind tap
  adm_eco_views_on
  global_route -start_incremental
  dict for {net strays} $found {
    odb::dbWire_destroy [$net getWire]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    $driver disconnect
    $driver connect $net
  }
  adm_open_scan_enables
  adm_eco_route $report $log
  set ::adm_eco_view_kind grt
  set left [adm_clock_find $stripes]
  adm_clock_print $left "still runs"
  puts "clock: [dict size $left] trunk and tap nets off M6-M7 away from their pins after the clock's route"
}

# The held step: put the held signal nets back and route them
proc adm_clock_release {report log} {
  set block [ord::get_db_block]
  if {![file exists $::adm_clock_held_file]} {
    utl::error FLW 982 "clock: no $::adm_clock_held_file from the clock step"
  }
  set ::adm_clock_held {}
  proc adm_clock_hold {name terms} {
    lappend ::adm_clock_held $name $terms
  }
  source $::adm_clock_held_file
  puts "clock: [expr {[llength $::adm_clock_held] / 2}] held signal nets to route again"
  if {[llength $::adm_clock_held] == 0} {
    return
  }
  adm_eco_views_on
  global_route -start_incremental
  foreach {name terms} $::adm_clock_held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]]} {
      utl::error FLW 983 "clock: held net $name is missing or connected"
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    foreach term $terms {
      lassign $term inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::error FLW 984 "clock: no pin $inst_name/$pin_name of held net $name"
      }
      [$inst findITerm $pin_name] connect $net
    }
  }
  adm_open_scan_enables
  adm_eco_route $report $log
  set left [adm_clock_find [adm_clock_stripes]]
  adm_clock_print $left "still runs"
  puts "clock: [dict size $left] trunk and tap nets off M6-M7 away from their pins after the held nets' route"
}
