# adm_top clock corridors: the trunk and taps routed ahead of the signals

# The trunk and tap nets route on M6 and M7 (flow/adm_top/fastroute.tcl),
# and the routes that build the top route them with the signal nets. Three
# things take a clock net below M6 there:
# - The global router gives a clock net whose sinks are register clocks in
#   Liberty the signal layers. The pipes' clock pins are such sinks, and
#   the main global route gave clknet_tap_east M5 down the east channel.
# - Each pipe's clock pin is on M4 at its edge beside the pool's channel,
#   1.92 um from the corner at the band. A route that comes down the pin's
#   column on M7 and finds no room there for a via to M6 reaches the pin on
#   M5 from the band, as in the west channel (adm_clock_pin_blocks below).
# - North of the pool the crossbar's M7 wires step down to M6 beside their
#   registers, across the M6 tracks of the trunk to the registers' branches.
#
# Two sessions route the clock first. The "clock" step finds each wire of a
# trunk or tap net off M6-M7 that the clock report counts (away from the
# net's pins, longer than a jog and not under a single M7 stripe). It takes
# out of the database, for one route, the signal nets with wires or vias in
# a corridor along each such wire, on M7 beside a vertical one and on M6
# beside a horizontal one. It then routes those clock nets alone, on M6 and
# M7, with M7 blocked for the global route beside each partition clock pin
# that such a wire ends near. The "held" step puts the signal nets back,
# each built again with its own terminals, and routes them with M6 and M7
# blocked over the clock nets' new guides for their global route.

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

# Block M7 beside the partition clock pins that a stray ends near
# A pipe's clock pin lies on M4 at its edge, 1.92 um from the corner at the
# band. Where the route came down the pin's column and left M6 and M7 near
# the pin, it found no way from M7 to the pin there: in the west channel no
# M7 track between the pipes' M6 obstruction and the VSS stripe 0.16 um
# beyond it has room for a via down to M6. With M7 blocked over the pin and
# along the edge to the corner on the driver's side, the global route
# brings the net down on M7 a column away and reaches the pin on M6. The
# blockages go with the stand-in views before the detailed route, which
# follows those guides (flow/adm_top/eco_views.tcl).
proc adm_clock_pin_blocks {net strays} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set margin [ord::microns_to_dbu 0.6]
  set near [expr {$::adm_clock_reach + [ord::microns_to_dbu 0.5]}]
  set driver_y {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x driver_y
    }
  }
  set blocks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || $driver_y eq {}} {
      continue
    }
    set pin [$iterm getBBox]
    set close 0
    foreach stray $strays {
      lassign $stray layer x0 y0 x1 y1
      if {max([$pin xMin] - $x1, $x0 - [$pin xMax], 0) <= $near
          && max([$pin yMin] - $y1, $y0 - [$pin yMax], 0) <= $near} {
        set close 1
      }
    }
    if {!$close} {
      continue
    }
    set area [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set corner [expr {$driver_y > $y ? [$area yMax] : [$area yMin]}]
    set box [list [expr {$x - $margin}] [expr {min($y, $corner) - $margin}] \
      [expr {$x + $margin}] [expr {max($y, $corner) + $margin}]]
    lappend blocks [odb::dbObstruction_create $block $m7 {*}$box]
    puts [format "clock: M7 blocked at %.3f %.3f to %.3f %.3f beside %s/%s" \
      {*}[lmap value $box {ord::dbu_to_microns $value}] [$inst getName] [[$iterm getMTerm] getName]]
  }
  return $blocks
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
  dict for {net strays} $found {
    append text [list adm_clock_net [$net getName]] \n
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

  # Route the clock nets again on M6 and M7, with M7 blocked beside the
  # partitions' clock pins that a stray ends near, for the global route
  # The global router gives a clock net whose sinks are register clocks in
  # Liberty the signal layers, and the partitions' clock pins are such
  # sinks. Only the clock nets are routed here, so every net gets M6-M7 for
  # this global route; the views' end sets the layers back for the detailed
  # route (flow/adm_top/eco_views.tcl).
  dict for {net strays} $found {
    lappend ::adm_eco_grt_blocks {*}[adm_clock_pin_blocks $net $strays]
  }
  set_routing_layers -signal $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  adm_eco_views_on
  global_route -start_incremental
  # Each clock net is built again, as the main global route does with the
  # taps, since the global router routes an existing net again only when
  # its terminals change.
  dict for {net strays} $found {
    set name [$net getName]
    set iterms [$net getITerms]
    set rule [$net getNonDefaultRule]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  adm_open_scan_enables
  adm_eco_route $report $log
  set left [adm_clock_find $stripes]
  adm_clock_print $left "still runs"
  puts "clock: [dict size $left] trunk and tap nets off M6-M7 away from their pins after the clock's route"
}

# The held step: put the held signal nets back and route them away from
# the clock's new wires
# On the first top routed with the clock step, the held nets' global route
# ran them through the clock's new columns, and their detailed route took
# clknet_tap_east up the east channel on M5 again, beside a short of one of
# them into u_pipe1's M6 obstruction. So the held nets' global route has M6
# and M7 blocked over the clock nets' guides from the clock step, and their
# detailed route stays on the guides that it gives.
proc adm_clock_release {report log} {
  set block [ord::get_db_block]
  if {![file exists $::adm_clock_held_file]} {
    utl::error FLW 982 "clock: no $::adm_clock_held_file from the clock step"
  }
  set ::adm_clock_held {}
  set ::adm_clock_nets {}
  proc adm_clock_hold {name terms} {
    lappend ::adm_clock_held $name $terms
  }
  proc adm_clock_net {name} {
    lappend ::adm_clock_nets $name
  }
  source $::adm_clock_held_file
  puts "clock: [expr {[llength $::adm_clock_held] / 2}] held signal nets to route again"
  if {[llength $::adm_clock_held] == 0} {
    return
  }
  foreach name $::adm_clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 986 "clock: no clock net $name"
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] in {M6 M7}} {
        set box [$guide getBox]
        lappend ::adm_eco_grt_blocks [odb::dbObstruction_create $block $layer \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "clock: [llength $::adm_eco_grt_blocks] guides of [llength $::adm_clock_nets] clock nets blocked for the global route"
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
