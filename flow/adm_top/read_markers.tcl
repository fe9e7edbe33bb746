# Router markers by place

# drt::check_drc works in tiles of 7 global routing cells, on a grid from the
# die's origin whatever box it is given, and reports false markers where a
# wire or a via crosses a tile's edge. Each marker of a check report
# (MARKERS_REPORT) is set against that grid: a marker whose box comes
# within MARKERS_REACH um (0.1 by default) of a tile's edge lies on it. The
# script prints every marker with its place and then the count of each
# class on and off the edges. MARKERS_ODB names the database that the
# report was made on.
read_db $::env(MARKERS_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {[info exists ::env(MARKERS_REACH)] ? $::env(MARKERS_REACH) : 0.1}]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile_x [expr {7 * ([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
set tile_y [expr {7 * ([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]
set origin_x [expr {[lindex $xs 0] / double($dbu)}]
set origin_y [expr {[lindex $ys 0] / double($dbu)}]
puts [format "markers: tiles %.3f by %.3f um from %.3f %.3f" $tile_x $tile_y $origin_x $origin_y]

# Read the markers of the report
set channel [open $::env(MARKERS_REPORT)]
set text [read $channel]
close $channel
set markers [regexp -all -inline \
  {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text]
set count [regexp -all {violation type:} $text]
if {[llength $markers] != 8 * $count} {
  puts "markers: ERROR [expr {[llength $markers] / 8}] of $count markers read from $::env(MARKERS_REPORT)"
  exit 1
}
puts "markers: $count in $::env(MARKERS_REPORT)"

# Find how far a span lies from the nearest tile edge
proc edge_distance {low high origin tile} {
  set below [expr {floor(($high - $origin) / $tile) * $tile + $origin}]
  if {$below >= $low} {
    return 0.0
  }
  return [expr {min($low - $below, $below + $tile - $high)}]
}

# Place each marker on the grid
set classes {}
foreach {match type sources x0 y0 x1 y1 layer} $markers {
  set type [string trim $type]
  set distance [expr {min([edge_distance $x0 $x1 $origin_x $tile_x], [edge_distance $y0 $y1 $origin_y $tile_y])}]
  set kind [expr {$distance <= $reach ? "on a tile edge" : "off the edges"}]
  dict incr classes "$type on $layer, $kind"
  puts [format "markers: %s, %.3f um: %s %s at %.3f %.3f to %.3f %.3f: %s" $kind $distance $type $layer \
    $x0 $y0 $x1 $y1 [string trim $sources]]
}
dict for {class number} $classes {
  puts "markers: $number $class"
}
set off [tcl::mathop::+ 0 {*}[dict values [dict filter $classes key *off*]]]
puts "markers: $off of $count off the tile edges"
