# adm_top floorplan arithmetic

# Derive the outline, bands and channels from the partition masters
# Sizes are in um. Partitions stand on multiples of 1.728 um in x and
# 8.64 um in y, so that every copy lies on the sites and tracks of the top.
# The die is 1.5 times as wide as it is high. A strip of one y quantum along
# the north and south edges holds the buffers of the descriptor and verdict
# ports, and the band between the two pipes of a column is what is left of
# the height. The channels beside the pool take what is left of the width.
proc top_plan {} {
  set db [ord::get_db]
  set x_quantum 1.728
  set y_quantum 8.64
  set strip $y_quantum
  set min_band $y_quantum
  set min_channel [expr {2 * $x_quantum}]
  set max_channel 12.0

  foreach {name master} {pipe adm_pipe pool adm_pool} {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      utl::error FLW 920 "floorplan: no view of $master is loaded"
    }
    set ${name}_width [ord::dbu_to_microns [$found getWidth]]
    set ${name}_height [ord::dbu_to_microns [$found getHeight]]
  }

  # Take the lowest die, in steps of two y quanta, that leaves a band
  for {set steps 1} {$steps < 100} {incr steps} {
    set height [expr {2 * $y_quantum * $steps}]
    set band [expr {$height - 2 * $pipe_height - 2 * $strip}]
    set width [expr {1.5 * $height}]
    set spare [expr {round(($width - 2 * $pipe_width - $pool_width) / $x_quantum)}]
    if {$band >= $min_band - 1e-6 && $spare * $x_quantum >= 2 * $min_channel - 1e-6} {
      break
    }
  }
  set west_channel [expr {($spare / 2) * $x_quantum}]
  set east_channel [expr {($spare - $spare / 2) * $x_quantum}]
  if {$east_channel >= $max_channel} {
    utl::error FLW 921 [format "floorplan: the channels beside the pool would be %.3f um, not under %.1f" \
      $east_channel $max_channel]
  }
  set pool_x [expr {$pipe_width + $west_channel}]
  set pool_y [expr {floor(($height - $pool_height) / 2 / $y_quantum + 1e-6) * $y_quantum}]
  set north_y [expr {$strip + $pipe_height + $band}]
  set east_x [expr {$width - $pipe_width}]

  return [dict create width $width height $height strip $strip band $band \
    pipe_width $pipe_width pipe_height $pipe_height pool_width $pool_width pool_height $pool_height \
    west_channel $west_channel east_channel $east_channel pool_x $pool_x pool_y $pool_y \
    placements [list \
      u_pipe0 R0 0 $north_y \
      u_pipe1 MY $east_x $north_y \
      u_pipe2 MX 0 $strip \
      u_pipe3 R180 $east_x $strip \
      u_pool R0 $pool_x $pool_y]]
}
