# Clock trunk layers of adm_top

set check clock_report
set errors 0

proc fail_item {message} {
  global check errors
  incr errors
  puts "$check: ERROR layers: $message"
}

proc progress {message} {
  global check
  puts "$check: layers: $message"
}

proc finish {} {
  global check errors
  if {$errors > 0} {
    puts "$check: session FAIL"
    exit 1
  }
  puts "$check: session PASS"
  exit 0
}

# The trunk and the taps route on M6 and M7. A wire on another layer counts
# as the access to a pin when both of its ends lie within 2 um of that pin,
# as a jog between two tracks when it is at most 0.25 um long, and as a
# crossing when it passes under a single M7 stripe of the power grid, whose
# via stacks down to the rails block M6 there, ending within 0.25 um of it.
set allowed {M6 M7}
set reach 2.0
set jog 0.25

set database $::env(FLAT_TOP_DIR)/layout/final.odb
if {![file exists $database]} {
  fail_item "missing $database"
  finish
}
progress "reading $database"
read_db $database
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $reach]
set jog [ord::microns_to_dbu $jog]

# Collect the M7 stripes of the power grid
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend stripes [list [expr {[$wire xMin] - $jog}] [expr {[$wire xMax] + $jog}]]
      }
    }
  }
}
progress "[llength $stripes] M7 stripes in the power grid"

# Apply a bad case
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  progress "applying $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
  if {[info commands after_layers_read] ne ""} {
    after_layers_read
  }
}

# Find whether a wire from one point to another stays near one pin
proc at_pin {boxes reach from to} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set near 1
    foreach point [list $from $to] {
      lassign $point x y
      if {max($x0 - $x, 0, $x - $x1) > $reach || max($y0 - $y, 0, $y - $y1) > $reach} {
        set near 0
      }
    }
    if {$near} {
      return 1
    }
  }
  return 0
}

# Sum each net's wire by layer, and its wire away from the pins off the range
proc under_stripe {stripes from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$y0 != $y1} {
    return 0
  }
  foreach stripe $stripes {
    lassign $stripe left right
    if {min($x0, $x1) >= $left && max($x0, $x1) <= $right} {
      return 1
    }
  }
  return 0
}

proc measure {net} {
  global allowed reach jog stripes
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lengths {}
  set access 0
  set jogs 0
  set crossings 0
  set stray {}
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
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last last_x last_y
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        dict incr lengths $layer $length
        if {$layer ni $allowed && $length > 0} {
          if {[at_pin $boxes $reach $last [list $x $y]]} {
            incr access $length
          } elseif {$length <= $jog} {
            incr jogs $length
          } elseif {[under_stripe $stripes $last [list $x $y]]} {
            incr crossings $length
          } else {
            dict incr stray $layer $length
            if {[info exists ::env(FLAT_LAYERS_VERBOSE)]} {
              progress "[$net getName] $layer [ord::dbu_to_microns $last_x] [ord::dbu_to_microns $last_y] to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
            }
          }
        }
      }
      set last [list $x $y]
    }
  }
  return [list $lengths $access $jogs $crossings $stray]
}

# Report every trunk and tap net
set names [lsort [lmap net [$block getNets] {expr {[regexp {^clknet_(trunk|tap)_} [$net getName]] ? [$net getName] : [continue]}}]]
set nets [lmap name $names {$block findNet $name}]
if {[llength $nets] == 0} {
  fail_item "no trunk or tap net (clknet_trunk_*, clknet_tap_*) in $database"
  finish
}
set total 0
foreach net $nets {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    fail_item "$name has no routed wire"
    continue
  }
  lassign [measure $net] lengths access jogs crossings stray
  set sum [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set total [expr {$total + $sum}]
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    if {$layer in $allowed} {
      lappend parts [format "%s %.1f um" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
    }
  }
  set rule [$net getNonDefaultRule]
  set text [format "%s %.1f um: %s, pin access %.1f um, jogs %.1f um, under stripes %.1f um, rule %s" \
    $name [ord::dbu_to_microns $sum] [expr {[llength $parts] ? [join $parts {, }] : "nothing on [join $allowed -]"}] \
    [ord::dbu_to_microns $access] [ord::dbu_to_microns $jogs] [ord::dbu_to_microns $crossings] \
    [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
  if {[dict size $stray] > 0} {
    fail_item "$text; off [join $allowed -] away from the pins: [join [lmap {layer length} $stray \
      {format "%s %.1f um" $layer [ord::dbu_to_microns $length]}] {, }]"
  } else {
    progress "$text, PASS"
  }
}
progress [format "%d trunk and tap nets, %.1f um, range %s" [llength $nets] [ord::dbu_to_microns $total] [join $allowed -]]
finish
