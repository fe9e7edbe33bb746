# Box list of the top's clock taps in a window, for flow/common/picture.py
#
# PICTURE_ODB names the database, PICTURE_WINDOW the window in um
# ("x0 y0 x1 y1") and PICTURE_BOXES the box list to write. The kinds:
#   die     the window
#   macro   the partitions, hatched
#   memory  the M7 stripes of the power grid, hatched
#   cell:a_signal_M7  other nets' M7 wires
#   cell:b_clock_M5   trunk and tap wires on M5 and below
#   cell:c_clock_M6   trunk and tap wires on M6
#   cell:d_clock_M7   trunk and tap wires on M7
#   pin     the partitions' clock pins
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [lmap value $::env(PICTURE_WINDOW) {ord::microns_to_dbu $value}] wx0 wy0 wx1 wy1
set output [open $::env(PICTURE_BOXES) w]
set counts {}

proc emit {kind x0 y0 x1 y1} {
  global output wx0 wy0 wx1 wy1 counts
  set x0 [expr {max($x0, $wx0)}]
  set y0 [expr {max($y0, $wy0)}]
  set x1 [expr {min($x1, $wx1)}]
  set y1 [expr {min($y1, $wy1)}]
  if {$x0 < $x1 && $y0 < $y1} {
    puts $output "$kind $x0 $y0 $x1 $y1"
    dict incr counts $kind
  }
}

emit die $wx0 $wy0 $wx1 $wy1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    emit macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set pin [[$inst findITerm core_clk] getBBox]
    emit pin [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          emit memory [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        }
      }
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set clock [regexp {^clknet_(trunk|tap)_} [$net getName]]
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
      if {$last ne {}} {
        lassign $last x0 y0
        lassign $point x1 y1
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        if {$clock} {
          set kind [dict get {M1 b_clock_M5 M2 b_clock_M5 M3 b_clock_M5 M4 b_clock_M5 M5 b_clock_M5 M6 c_clock_M6 M7 d_clock_M7} $layer]
        } elseif {$layer eq "M7"} {
          set kind a_signal_M7
        } else {
          set kind {}
        }
        if {$kind ne {}} {
          emit cell:$kind [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
        }
      }
      set last $point
    }
  }
}
close $output
puts "picture: wrote $::env(PICTURE_BOXES), [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"
