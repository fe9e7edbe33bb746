# Keep-out under the clock trunk

# Block placement under the routed trunk and tap nets
# Each wire of a net named clknet_trunk_* or clknet_tap_* gets a hard
# placement blockage over its footprint, widened by the margin on every
# side, so that the detailed placer legalizes the ECO's new cells off the
# trunk's rows. On the top of make signoff of 499d134 two new hold buffers
# stood under the trunk north of the pool, and the ECO's route took the
# trunk under a pair of M7 stripes on M5, M4 and M2. The blockages must go
# before filler placement and the placement check, which count the cells
# under them as off the rows.
proc adm_trunk_keepouts {margin} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin]
  set die [$block getDieArea]
  set keepouts {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_(trunk|tap)_} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {$last ne {}} {
          lassign $last x0 y0
          lassign $point x1 y1
          set left [expr {max(min($x0, $x1) - $margin, [$die xMin])}]
          set bottom [expr {max(min($y0, $y1) - $margin, [$die yMin])}]
          set right [expr {min(max($x0, $x1) + $margin, [$die xMax])}]
          set top [expr {min(max($y0, $y1) + $margin, [$die yMax])}]
          lappend keepouts [odb::dbBlockage_create $block $left $bottom $right $top]
        }
        set last $point
      }
    }
  }
  puts "eco: [llength $keepouts] keep-outs under the clock trunk and taps, [ord::dbu_to_microns $margin] um wide on each side"
  return $keepouts
}

# Remove the keep-outs
proc adm_trunk_keepouts_remove {keepouts} {
  foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
  }
  puts "eco: [llength $keepouts] keep-outs removed"
}
