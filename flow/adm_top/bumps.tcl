# adm_top bump map for the drop analysis

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Pad plan
# Pads stand on a 20 um pitch along each row, VDD and VSS in turn, so that
# two neighbours keep 4 um between their 16 um pads. Rows are 40 um apart,
# and each row starts with the other rail, so any 40 x 40 um window of the
# die holds one pad of each rail. The array is centred on the die, with every
# pad inside it.
set pad [ord::microns_to_dbu 16.0]
set pitch [ord::microns_to_dbu 20.0]
set row_pitch [ord::microns_to_dbu 40.0]
set columns [expr {([$die dx] - $pad) / $pitch + 1}]
set rows [expr {([$die dy] - $pad) / $row_pitch + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $row_pitch) / 2}]
puts [format "bumps: %d rows of %d pads, %.1f um pads on a %.1f um pitch, rows %.1f um apart" $rows $columns \
  [ord::dbu_to_microns $pad] [ord::dbu_to_microns $pitch] [ord::dbu_to_microns $row_pitch]]

# Collect each rail's M9 straps and the centre lines of its M8 straps
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set crossings($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      switch [[$wire getTechLayer] getName] {
        M9 {
          lappend straps($net_name) [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
        M8 {
          lappend crossings($net_name) [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
  }
  if {[llength $straps($net_name)] == 0 || [llength $crossings($net_name)] == 0} {
    error "bumps: $net_name has no M9 or no M8 straps"
  }
}

# Feed each pad at the M9 nodes under it
# A strap of the pad's rail counts when its centre line lies under the pad.
# Its nodes are where the rail's M8 straps cross it, and a strap with no
# crossing under the pad is fed at the pad's centre.
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $row_pitch}]
    set low [expr {$y - $pad / 2}]
    set high [expr {$y + $pad / 2}]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $pad / 2 || $bottom > $low || $top < $high} {
        continue
      }
      set nodes [lsort -integer -unique [lmap crossing $crossings($net_name) \
        {expr {$crossing >= $low && $crossing <= $high ? $crossing : [continue]}}]]
      if {[llength $nodes] == 0} {
        set nodes [list $y]
      }
      foreach node $nodes {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $centre] [ord::dbu_to_microns $node]]
        incr found
      }
    }
    if {$found == 0} {
      error "bumps: no $net_name strap under the pad at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    dict incr pads $net_name
  }
}

# Write the sources for sign-off
set output [open $::env(BUMPS_TOML) w]
puts $output "# adm_top bumps: 16 um pads on a 20 um pitch, VDD and VSS in turn, rows 40 um apart,"
puts $output "# one pad of each rail in every 40 x 40 um window, fed at the M9 nodes under each pad."
puts $output "# Written by flow/adm_top/bumps.tcl (make top-bumps) from the top's power grid."
puts $output ""
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  puts $output "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
  puts "bumps: [dict get $pads $net_name] $net_name pads, [llength [dict get $points $net_name]] source points"
}
close $output
