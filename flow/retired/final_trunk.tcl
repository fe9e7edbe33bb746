# Clock trunk crossings of the power grid

# Not in the build. This was the trunk step of the top's final stage
# (flow/adm_top/final_fix.tcl with ADM_FIX_STEP=trunk) and runs so at
# commit 368c103.

# Under every M7 stripe the rails' via stacks put an M6 pad 0.054 um high on
# each rail of the stripe's supply, and the kit spaces a wire 0.072 um from
# a shape that wide. A pair of stripes blocks every M6 track within 0.115 um
# of either supply's rails, which leaves a window 0.04 um high in each
# 0.27 um, often with no track in it. Where the trunk finds none, the router
# takes it down to M5 or lower: on the top of make signoff of 499d134,
# clknet_trunk_registers jogged 0.256 um on M5 between the two stripes of
# the pair at the west band's top, and after the final ECO it ran 3.8 um
# under another pair north of the pool.
#
# adm_trunk_crossings finds each wire of a trunk or tap net below M6 that is
# longer than 0.2 um and more than 2 um from the net's pins, removes the
# rails' stacks under the M7 stripes within 1.2 um of it and within 0.4 um
# of its height, and routes the net again. A rail keeps its stacks under
# every other stripe, so it stays fed from both sides.

# Wires of a trunk or tap net below M6, away from its pins
proc adm_trunk_strays {net} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set shortest [ord::microns_to_dbu 0.2]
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
        set near 0
        foreach pin $pins {
          lassign $pin left bottom right top
          if {max($left - $x0, 0, $x0 - $right, $left - $x1, 0, $x1 - $right) <= $reach
              && max($bottom - $y0, 0, $y0 - $top, $bottom - $y1, 0, $y1 - $top) <= $reach} {
            set near 1
          }
        }
        if {!$near && abs($x1 - $x0) + abs($y1 - $y0) > $shortest} {
          lappend strays [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      }
      set last $point
    }
  }
  return $strays
}

# Remove the rails' stacks under the stripes near a stray wire
# Only shapes centred on one of the net's M2 rails are taken, so that the
# partitions' own M6 to M7 vias stay. A rail with no stack of this net left
# elsewhere keeps this one.
proc adm_trunk_clear {stray} {
  set block [ord::get_db_block]
  lassign $stray layer x0 y0 x1 y1
  set left [expr {$x0 - [ord::microns_to_dbu 1.2]}]
  set right [expr {$x1 + [ord::microns_to_dbu 1.2]}]
  set bottom [expr {$y0 - [ord::microns_to_dbu 0.4]}]
  set top [expr {$y1 + [ord::microns_to_dbu 0.4]}]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }

    # Find the net's M7 stripes and M2 rails that reach the box
    set stripes {}
    set rails {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire xMax] < $left || [$wire xMin] > $right} {
          continue
        }
        set name [[$wire getTechLayer] getName]
        if {$name eq "M7" && [$wire yMin] <= $bottom && [$wire yMax] >= $top} {
          lappend stripes [list [$wire xMin] [$wire xMax]]
        } elseif {$name eq "M2" && [$wire yMin] >= $bottom && [$wire yMax] <= $top} {
          lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
      }
    }

    # Remove the stack's vias from M2 to M7 and its pads on M3 to M6
    foreach rail $rails {
      lassign $rail rail_left rail_right rail_y
      set stacks {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] || abs(([$wire yMin] + [$wire yMax]) / 2 - $rail_y) > 5
              || [$wire xMin] < $rail_left || [$wire xMax] > $rail_right} {
            continue
          }
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M2"} {
            lappend stacks [expr {([$wire xMin] + [$wire xMax]) / 2}]
          }
        }
      }
      foreach stripe $stripes {
        lassign $stripe stripe_left stripe_right
        set others [llength [lmap x $stacks {expr {$x < $stripe_left || $x > $stripe_right ? 1 : [continue]}}]]
        if {$others == 0} {
          puts [format "fix: the rail at %.3f keeps its only stack" [ord::dbu_to_microns $rail_y]]
          continue
        }
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire xMin] < $stripe_left || [$wire xMax] > $stripe_right
                || abs(([$wire yMin] + [$wire yMax]) / 2 - $rail_y) > 5} {
              continue
            }
            if {[$wire isVia]} {
              set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
              if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} {
                continue
              }
            } elseif {[[$wire getTechLayer] getName] ni {M3 M4 M5 M6}} {
              continue
            }
            odb::dbSBox_destroy $wire
            incr removed
          }
        }
      }
    }
  }
  return $removed
}

# Clear the grid under every stray wire and route those nets again
proc adm_trunk_crossings {report log} {
  set block [ord::get_db_block]
  set nets {}
  set removed 0
  foreach net [$block getNets] {
    if {![regexp {^clknet_(trunk|tap)_} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set strays [adm_trunk_strays $net]
    foreach stray $strays {
      lassign $stray layer x0 y0 x1 y1
      set count [adm_trunk_clear $stray]
      puts [format "fix: %s %s %.3f %.3f to %.3f %.3f, %d stack shapes removed" [$net getName] $layer \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $count]
      incr removed $count
    }
    if {[llength $strays]} {
      lappend nets $net
    }
  }
  puts "fix: [llength $nets] trunk and tap nets off M6-M7 away from their pins, $removed stack shapes removed"
  if {[llength $nets] == 0} {
    return
  }
  adm_eco_views_on
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  adm_open_scan_enables
  adm_eco_route $report $log
  foreach net $nets {
    foreach stray [adm_trunk_strays $net] {
      lassign $stray layer x0 y0 x1 y1
      puts [format "fix: %s still on %s at %.3f %.3f to %.3f %.3f" [$net getName] $layer \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
}
