# adm_top partition placement

source flow/adm_top/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]

# Place the pipes in the quadrants and the pool in the middle
# place_macro moves a mirrored copy onto the tracks of its pins, which can
# take it a fraction of a track past the die edge. Such a copy is asked for
# again one M4 pitch further in.
set die [$block getDieArea]
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
foreach {name orientation x y} [dict get $plan placements] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "floorplan: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set step_x [expr {[$box xMax] > [$die xMax] ? -$pitch : ([$box xMin] < [$die xMin] ? $pitch : 0)}]
  set step_y [expr {[$box yMax] > [$die yMax] ? -$pitch : ([$box yMin] < [$die yMin] ? $pitch : 0)}]
  if {$step_x != 0 || $step_y != 0} {
    puts [format "floorplan: %s snapped to %.3f %.3f %.3f %.3f, outside the die" $name \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $name -location [list [expr {$x + $step_x}] [expr {$y + $step_y}]] \
      -orientation $orientation
    set box [$inst getBBox]
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f, asked for %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $x $y]
}

source flow/adm_top/check_pins.tcl

# Keep the channels beside the pool plain
# The rows are cut where a partition stands on both sides, so that no cell
# or tap lands there. Where a channel meets a band or a region, its rows
# belong to that region.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] left bottom right top
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left [$box yMin] $orient HORIZONTAL $west_sites $spacing
    }
    set east_start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
  puts [format "floorplan: plain channel %.3f %.3f to %.3f %.3f, %d rows cut" $x0 $y0 $x1 $y1 $cut]
}

# Cut the rows of both channels, beside the north and the south pipes
dict with plan {
  set pool_top [expr {$pool_y + $pool_height}]
  set south_pipe_top [expr {$strip + $pipe_height}]
  set north_pipe_bottom [expr {$strip + $pipe_height + $band}]
  foreach {x0 x1} [list $pipe_width $pool_x [expr {$pool_x + $pool_width}] [expr {$width - $pipe_width}]] {
    cut_rows_in $x0 $pool_y $x1 [expr {min($south_pipe_top, $pool_top)}]
    cut_rows_in $x0 [expr {max($north_pipe_bottom, $pool_y)}] $x1 $pool_top
  }
}

# Keep the top's registers in their regions
# Each group of registers gets a fence of its own, about twice the group's
# area, in the middle of its region. The detailed placer keeps every other
# cell out of a fence, so the fences are kept small, and the rest of each
# region stays free for the logic and the buffers around them.
proc add_fence {name members area_box} {
  set block [ord::get_db_block]
  set area 0
  foreach inst $members {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  if {[llength $members] == 0} {
    utl::error FLW 931 "floorplan: no registers for the $name fence"
  }

  # Take twice the area across the middle of the region, on whole sites
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [lmap value $area_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set sites [expr {min(($x1 - $x0) / $site_width, int(ceil(2.0 * $area / ($y1 - $y0) / $site_width)))}]
  set width [expr {$sites * $site_width}]
  set left [expr {($x0 + $x1 - $width) / 2 / $site_width * $site_width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $y0 [expr {$left + $width}] $y1
  puts [format "floorplan: %s fence %.3f %.3f to %.3f %.3f" $name \
    {*}[lmap value [list $left $y0 [expr {$left + $width}] $y1] {ord::dbu_to_microns $value}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d registers of %.1f um2 in the %s fence" [llength $members] \
    [expr {$area / 1e6}] $name]
}

# Sort the registers into their regions
# A crossbar register belongs to the slot that its bit falls in, a quarter
# of its bus. Slots 0 and 1 serve the north pipes and stand north of the
# pool, slots 2 and 3 south of it.
set groups {west {} east {} north {} south {}}
set buses {}
foreach inst [$block getInsts] {
  if {[regexp {^u_crossbar\.(\w+)\\?\[(\d+)} [$inst getName] -> bus bit]} {
    dict set buses $bus [expr {max($bit + 1, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_ahb_slave|u_bridge_core|u_reset)\.|^(pool_status|pipe_hold)\\?\[} $name]} {
    dict lappend groups west $inst
  } elseif {[regexp {^(u_east|u_epoch)\.} $name]} {
    dict lappend groups east $inst
  } elseif {[regexp {^u_crossbar\.(\w+)\\?\[(\d+)} $name -> bus bit]} {
    set slot [expr {$bit / ([dict get $buses $bus] / 4)}]
    dict lappend groups [expr {$slot < 2 ? "north" : "south"}] $inst
  }
}

# Place the fences two rows clear of the partitions' halos
dict with plan {
  set clear [expr {1.08 + 0.54}]
  set band_low [expr {$strip + $pipe_height + $clear}]
  set band_high [expr {$strip + $pipe_height + $band - $clear}]
  set centre_low [expr {$pipe_width + $clear}]
  set centre_high [expr {$width - $pipe_width - $clear}]
  set pool_top [expr {$pool_y + $pool_height}]
  add_fence west [dict get $groups west] [list $clear $band_low [expr {$pipe_width - $clear}] $band_high]
  add_fence east [dict get $groups east] \
    [list [expr {$width - $pipe_width + $clear}] $band_low [expr {$width - $clear}] $band_high]
  add_fence north [dict get $groups north] \
    [list $centre_low [expr {$pool_top + $clear}] $centre_high [expr {$pool_top + $clear + 4.32}]]
  add_fence south [dict get $groups south] \
    [list $centre_low [expr {$pool_y - $clear - 4.32}] $centre_high [expr {$pool_y - $clear}]]
}
