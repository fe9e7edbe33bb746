# adm_top bump map for the drop analysis

# Read the top's power grid
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set tile [ord::microns_to_dbu 40.0]

# Collect the centre lines of each rail's M9 straps
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  if {[llength $straps($net_name)] == 0} {
    error "bumps: no M9 straps on $net_name"
  }
}

# Put one bump of each rail in every 40 um tile
# The tile is cut at the die edge. Each bump lies on the strap of its rail
# nearest to the tile's centre, VDD a quarter tile west of the centre and
# VSS a quarter tile east, so that the two never share a strap.
set points {VDD {} VSS {}}
for {set x0 [$die xMin]} {$x0 < [$die xMax]} {incr x0 $tile} {
  for {set y0 [$die yMin]} {$y0 < [$die yMax]} {incr y0 $tile} {
    set x1 [expr {min($x0 + $tile, [$die xMax])}]
    set y1 [expr {min($y0 + $tile, [$die yMax])}]
    set centre_y [expr {($y0 + $y1) / 2}]
    foreach {net_name aim} [list VDD [expr {$x0 + ($x1 - $x0) / 4}] VSS [expr {$x0 + 3 * ($x1 - $x0) / 4}]] {
      set best {}
      foreach strap $straps($net_name) {
        lassign $strap x low high
        if {$x < $x0 || $x >= $x1 || $centre_y < $low || $centre_y > $high} {
          continue
        }
        if {$best eq {} || abs($x - $aim) < abs($best - $aim)} {
          set best $x
        }
      }
      if {$best eq {}} {
        error "bumps: no $net_name strap in the tile at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
      }
      dict lappend points $net_name [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $best] [ord::dbu_to_microns $centre_y]]
    }
  }
}

# Write the sources for sign-off
set output [open $::env(BUMPS_TOML) w]
puts $output "# adm_top bumps, one VDD and one VSS bump in every 40 x 40 um tile"
puts $output "# Written by flow/adm_top/bumps.tcl (make top-bumps) from the top's power grid."
puts $output ""
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  puts $output "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
  puts "bumps: [llength [dict get $points $net_name]] $net_name bumps"
}
close $output
