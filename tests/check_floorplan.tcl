# Partition floorplan check

# Expectations by level
# Macros may stand only against the listed core edges. A pin rule gives an
# edge, the stretch of it as fractions from its west or south end, whether
# the pins must lie past every memory on that edge, and the port patterns.
# "slot N" is slot N of each per-pipe bus in slot_buses.
set expectations {
  adm_pipe {
    utilization 0.54
    macro_edges {west north}
    orientations {fakeregfile_128x64 MY fakeram7_64x28 MY fakeregfile_32x46 MY}
    pin_sides {fakeregfile_32x46 east}
    corridors {0.25 0.75}
    keep_out 1.08
    pins {
      {north {0 1} past_macros {desc_* verdict_*}}
      {east {0.55 1} anywhere {xbar_* scan_*}}
      {east {0 0.23} anywhere {credit_* depart_* cfg_* core_clk core_rst_n}}
    }
    slot_buses {}
    pin_layers {north M5 south M5 east M4 west M4}
    max_layer M6
    unscanned {}
  }
  adm_pool {
    utilization 0.54
    macro_edges {west east}
    orientations {fakeregfile_128x64 {MY R0}}
    pin_sides {}
    corridors {0.5}
    keep_out 1.08
    pins {
      {north {0 1} anywhere {core_clk}}
      {west {0.42 0.58} anywhere {xbar_status* cfg_* core_rst_n scan_*}}
      {north {0 0.5} anywhere {slot 0}}
      {north {0.5 1} anywhere {slot 1}}
      {south {0 0.5} anywhere {slot 2}}
      {south {0.5 1} anywhere {slot 3}}
    }
    slot_buses {xbar_req xbar_res xbar_adj depart}
    pin_layers {north M5 south M5 east M4 west M4}
    max_layer M6
    unscanned {}
  }
  adm_top {
    ratio 1.5
    partitions {
      u_pipe0 {R0 north west}
      u_pipe1 {MY north east}
      u_pipe2 {MX south west}
      u_pipe3 {R180 south east}
      u_pool {R0 middle middle}
    }
    regions {{u_pipe0 u_pipe2} {u_pipe1 u_pipe3} {u_pipe0 u_pipe1} {u_pipe2 u_pipe3}}
    max_channel 12.0
    pins {
      {north {desc0_* verdict0_* desc1_* verdict1_*}}
      {south {desc2_* verdict2_* desc3_* verdict3_*}}
      {east {credit* depart*}}
      {west {ahb_* pool_status* core_clk core_rst_n scan_*}}
    }
  }
}

# Tolerances
# The floorplan sizes the die for the target on the free area, the core less
# every memory with a 2.16 um keep-out all round. The figure then moves off
# the target by the rounding of the die to whole 8.64 x 1.728 um quanta, by
# the two rows that the core stands in from the die, which the sizing counts
# as core, and by the buffers that placement adds and removes. Two points
# cover all three.
set utilization_tolerance 0.02
set free_keep_out 2.16
# place_macro snaps a memory to the 0.048 um M4 grid, which can leave it
# that far from its edge.
set edge_tolerance 0.048
# Rows are cut on whole rows, so a cell can come one row (0.27 um) closer to
# a memory than the keep-out.
set row_height 0.27

set errors 0
set shown {}

proc fail_item {check message} {
  global errors shown
  incr errors
  dict incr shown $check
  if {[dict get $shown $check] <= 10} {
    puts "check_floorplan: ERROR $check: $message"
  } elseif {[dict get $shown $check] == 11} {
    puts "check_floorplan: ERROR $check: further errors not shown"
  }
}

proc finish {} {
  global errors
  if {$errors > 0} {
    puts "check_floorplan: $errors errors"
    puts "check_floorplan: FAIL"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Print the plain and the free-area utilization, and return the second
# Taps and fillers are left out of the cells on the free area, as in the
# sizing. Every hard macro counts with the sizing keep-out all round.
proc measure_utilization {} {
  global free_keep_out
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0.0
  set physical 0.0
  set macros 0.0
  set kept_out 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set type [$master getType]
    if {[$master isBlock]} {
      set macros [expr {$macros + $width * $height}]
      set kept_out [expr {$kept_out + ($width + 2 * $free_keep_out) * ($height + 2 * $free_keep_out)}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      set physical [expr {$physical + $width * $height}]
    } else {
      set cells [expr {$cells + $width * $height}]
    }
  }
  set free_area [expr {$core_area - $kept_out}]
  puts [format "check_floorplan: core %.1f um2, cells %.1f um2, taps and fillers %.1f um2, macros %.1f um2, %.1f um2 with keep-outs" \
    $core_area $cells $physical $macros $kept_out]
  puts [format "check_floorplan: plain utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ($cells + $physical + $macros) / $core_area}]]
  if {$cells <= 0 || $free_area <= 0} {
    fail_item utilization [format "no cells or no free area (%.1f um2) to measure" $free_area]
    return 0.0
  }
  set utilization [expr {$cells / $free_area}]
  puts [format "check_floorplan: utilization %.1f%% of the free area (cells over the core less the macros with %.2f um keep-outs)" \
    [expr {100 * $utilization}] $free_keep_out]
  return $utilization
}

# Check the top's outline, partitions, channels and ports
proc check_top {expected} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]

  # Outline ratio
  set ratio [expr {double($width) / $height}]
  puts [format "check_floorplan: die %s x %s um, %.4f:1" [um $width] [um $height] $ratio]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail_item die "the die does not start at the origin"
  }
  if {abs($ratio - [dict get $expected ratio]) > 1e-3} {
    fail_item die [format "the outline is %.4f:1, expected %s:1" $ratio [dict get $expected ratio]]
  }

  # Partition orientation, quadrant and quanta
  # place_macro may move a mirrored copy by part of a track to put its pins
  # on the top's tracks, so a quantum may be missed by one M4 pitch.
  set snap [[[ord::get_db_tech] findLayer M4] getPitch]
  set boxes {}
  dict for {name rule} [dict get $expected partitions] {
    lassign $rule orientation vertical horizontal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail_item partitions "no instance $name"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne $orientation} {
      fail_item partitions "$name is [$inst getOrient], expected $orientation"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set actual_vertical [expr {abs($centre_y - $height / 2.0) < 0.05 * $height ? "middle" : ($centre_y > $height / 2.0 ? "north" : "south")}]
    set actual_horizontal [expr {abs($centre_x - $width / 2.0) < 0.05 * $width ? "middle" : ($centre_x > $width / 2.0 ? "east" : "west")}]
    if {$actual_vertical ne $vertical || $actual_horizontal ne $horizontal} {
      fail_item partitions "$name stands $actual_vertical $actual_horizontal, expected $vertical $horizontal"
    }
    foreach {value quantum axis} [list [$box xMin] 1.728 x [$box yMin] 8.64 y [$box getDX] 1.728 width [$box getDY] 8.64 height] {
      set step [ord::microns_to_dbu $quantum]
      set off [expr {min($value % $step, $step - $value % $step)}]
      if {$off > $snap} {
        fail_item partitions "$name has $axis [um $value] um, [um $off] um off a multiple of $quantum um"
      }
    }
    puts "check_floorplan: $name [$inst getOrient] $actual_vertical $actual_horizontal at [um [$box xMin]] [um [$box yMin]]"
  }

  # Pin sides of the pipes
  # The crossbar pins face the pool, and the descriptor and verdict pins the
  # die edge of the pipe's own row.
  foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [dict get $expected partitions $name] orientation vertical horizontal
    set box [$inst getBBox]
    set sums {xbar 0.0 desc 0.0}
    set counts {xbar 0 desc 0}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set shape [$iterm getBBox]
      if {[string match xbar_* $pin]} {
        dict set sums xbar [expr {[dict get $sums xbar] + ([$shape xMin] + [$shape xMax]) / 2.0}]
        dict incr counts xbar
      } elseif {[regexp {^(desc|verdict)_} $pin]} {
        dict set sums desc [expr {[dict get $sums desc] + ([$shape yMin] + [$shape yMax]) / 2.0}]
        dict incr counts desc
      }
    }
    if {[dict get $counts xbar] == 0 || [dict get $counts desc] == 0} {
      fail_item pins "$name has no crossbar or descriptor pins"
      continue
    }
    set xbar_x [expr {[dict get $sums xbar] / [dict get $counts xbar]}]
    set desc_y [expr {[dict get $sums desc] / [dict get $counts desc]}]
    set xbar_side [expr {abs($xbar_x - [$box xMax]) < abs($xbar_x - [$box xMin]) ? "east" : "west"}]
    set desc_side [expr {abs($desc_y - [$box yMax]) < abs($desc_y - [$box yMin]) ? "north" : "south"}]
    set facing [expr {$horizontal eq "west" ? "east" : "west"}]
    if {$xbar_side ne $facing} {
      fail_item pins "$name has its crossbar pins on its $xbar_side edge, away from the pool"
    }
    if {$desc_side ne $vertical} {
      fail_item pins "$name has its descriptor and verdict pins on its $desc_side edge, expected $vertical"
    }
    puts "check_floorplan: $name crossbar pins $xbar_side, descriptor and verdict pins $desc_side"
  }

  # Channels between partitions
  # Facing partitions of a named pair hold one of the top's regions between
  # them. Every other gap between partitions is a plain channel.
  set names [dict keys $boxes]
  set regions [dict get $expected regions]
  foreach first $names {
    foreach second $names {
      if {$first >= $second} {
        continue
      }
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set gap {}
      if {min($ay1, $by1) > max($ay0, $by0)} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      }
      if {$gap eq {}} {
        continue
      }
      if {$gap < 0} {
        fail_item channels "$first and $second overlap"
      } elseif {[list $first $second] in $regions || [list $second $first] in $regions} {
        puts "check_floorplan: region between $first and $second, [um $gap] um"
      } elseif {$gap >= [ord::microns_to_dbu [dict get $expected max_channel]]} {
        fail_item channels "the channel between $first and $second is [um $gap] um, not under [dict get $expected max_channel] um"
      } else {
        puts "check_floorplan: plain channel between $first and $second, [um $gap] um"
      }
    }
  }

  # Port sides
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set edge {}
    foreach rule [dict get $expected pins] {
      foreach pattern [lindex $rule 1] {
        if {$edge eq {} && [string match $pattern $name]} {
          set edge [lindex $rule 0]
        }
      }
    }
    if {$edge eq {}} {
      fail_item pins "$name has no expected edge"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        lappend shapes {*}[$bpin getBoxes]
      }
    }
    if {[llength $shapes] == 0} {
      fail_item pins "$name is not placed"
      continue
    }
    incr checked
    foreach shape $shapes {
      if {[$shape yMax] == [$die yMax]} {
        set actual north
      } elseif {[$shape yMin] == [$die yMin]} {
        set actual south
      } elseif {[$shape xMax] == [$die xMax]} {
        set actual east
      } elseif {[$shape xMin] == [$die xMin]} {
        set actual west
      } else {
        set actual inside
      }
      if {$actual ne $edge} {
        fail_item pins "$name is on the $actual edge, expected $edge"
      }
    }
  }
  puts "check_floorplan: $checked ports checked"

  # Report utilization
  # The 54% start is a target of the partitions, so the top's figures are
  # printed and not judged.
  measure_utilization
  puts "check_floorplan: the top has no utilization target"
}

# Load the database and the level's expectations
if {![info exists ::env(LEVEL)] || ![dict exists $expectations $::env(LEVEL)]} {
  fail_item setup "LEVEL must be one of [dict keys $expectations]"
  finish
}
set level $::env(LEVEL)
set expected [dict get $expectations $level]
set stage_file [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "global" ? "3_3_place_gp" : "3_place"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/results/asap7/$level/base/$stage_file.odb"}]
if {![file exists $odb_file]} {
  fail_item setup "no database $odb_file"
  finish
}
puts "check_floorplan: $level from $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $level} {
  fail_item setup "the database holds [$block getName], not $level"
  finish
}

# Apply a deliberate fault to the loaded copy
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "check_floorplan: applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]

if {$level eq "adm_top"} {
  check_top $expected
  finish
}

# Check the die quanta
set width [$die dx]
set height [$die dy]
puts "check_floorplan: die [um $width] x [um $height] um"
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail_item die "the die does not start at the origin"
}
if {$width % [ord::microns_to_dbu 1.728] != 0} {
  fail_item die "width [um $width] um is not a multiple of 1.728 um"
}
if {$height % [ord::microns_to_dbu 8.64] != 0} {
  fail_item die "height [um $height] um is not a multiple of 8.64 um"
}

# Sort the macros and flops
set macros {}
set sequentials {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    lappend sequentials $inst
  }
}

# Judge utilization on the free area
set utilization [measure_utilization]
set target [dict get $expected utilization]
if {abs($utilization - $target) > $utilization_tolerance} {
  fail_item utilization [format "%.1f%% of the free area is more than %.0f points from %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $target}]]
} else {
  puts [format "check_floorplan: utilization on the free area within %.0f points of %.0f%%" \
    [expr {100 * $utilization_tolerance}] [expr {100 * $target}]]
}

# Compare the flow's sizing target with the expectation
set floorplan_script flow/$level/floorplan.tcl
if {![file exists $floorplan_script]} {
  fail_item utilization "no $floorplan_script"
} else {
  set text [read [set channel [open $floorplan_script]]]
  close $channel
  if {![regexp -line {^\s*size_partition\s+(\S+)} $text -> flow_target]} {
    fail_item utilization "no size_partition call in $floorplan_script"
  } elseif {abs($flow_target - $target) > 1e-9} {
    fail_item utilization "the flow sizes for $flow_target, expected $target"
  }
}

# Check each macro against its edge, orientation and pin side
set tolerance [ord::microns_to_dbu $edge_tolerance]
set opposite {west east east west north south south north}
set orientations [dict get $expected orientations]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail_item macros "$name ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]) is not inside\
      the core ([um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]])"
  }

  if {![dict exists $orientations $master]} {
    fail_item macros "$name is a $master, which the level does not expect"
  } elseif {$orient ni [dict get $orientations $master]} {
    fail_item macros "$name ($master) is $orient, expected [dict get $orientations $master]"
  }

  set against {}
  foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                           south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {abs($gap) <= $tolerance && $edge in [dict get $expected macro_edges]} {
      lappend against $edge
    }
  }

  # Find the pin side from the extent of the signal pins
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$pins_box eq {}} {
      set pins_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pins_box x0 y0 x1 y1
      set pins_box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  lassign $pins_box x0 y0 x1 y1
  set gaps [list west [expr {$x0 - [$box xMin]}] east [expr {[$box xMax] - $x1}] \
    south [expr {$y0 - [$box yMin]}] north [expr {[$box yMax] - $y1}]]
  set pin_side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

  # A master with a pin side of its own faces it, and any other faces away
  # from the edge that it stands against
  set facing 0
  if {[dict exists $expected pin_sides $master]} {
    set facing [expr {$pin_side eq [dict get $expected pin_sides $master]}]
  } else {
    foreach edge $against {
      if {[dict get $opposite $edge] eq $pin_side} {
        set facing 1
      }
    }
  }
  if {$against eq {}} {
    fail_item macros "$name stands against none of its core edges ([dict get $expected macro_edges])"
  } elseif {!$facing} {
    fail_item macros "$name stands against $against with its pins on the $pin_side side, away from the logic"
  } else {
    puts "check_floorplan: $name $orient against [join $against { and }], pins face $pin_side"
  }
}
if {[llength $macros] == 0} {
  fail_item macros "no macros in the database"
}

# Check the keep-out ring around each macro
# A ring is kept either by an instance halo, a full placement blockage or
# rows cut around the macro, and no standard cell may sit in it.
set ring [ord::microns_to_dbu [expr {[dict get $expected keep_out] - $row_height}]]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $ring}]
  set y0 [expr {[$box yMin] - $ring}]
  set x1 [expr {[$box xMax] + $ring}]
  set y1 [expr {[$box yMax] + $ring}]

  set kept [expr {[$inst getHalo] ne "NULL"}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set kept 1
    }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr rows_inside
    }
  }
  if {!$kept && $rows_inside > 0} {
    fail_item keep-out "[$inst getName] has no halo or blockage and $rows_inside rows enter its keep-out"
  }

  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || $stage_file ne "3_place"} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      fail_item keep-out "[$cell getName] ([[$cell getMaster] getName]) lies within the keep-out of [$inst getName]"
    }
  }
}
puts "check_floorplan: keep-outs of [dict get $expected keep_out] um checked around [llength $macros] macros"
if {$stage_file ne "3_place"} {
  puts "check_floorplan: cells in the keep-outs are checked only after detailed placement"
}

# Check the M6 corridors
set m6 [$tech findLayer M6]
set corridors {}
foreach obstruction [$block getObstructions] {
  set area [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$area getTechLayer] getName] eq "M6"} {
    lappend corridors [list [$area yMin] [$area yMax] [$area xMin] [$area xMax]]
  }
}
set corridors [lsort -integer -index 0 $corridors]
set centres [dict get $expected corridors]
if {[llength $corridors] != [llength $centres]} {
  fail_item corridors "found [llength $corridors] M6 routing blockages, expected [llength $centres]"
} else {
  set blocked 0
  foreach corridor $corridors fraction $centres {
    lassign $corridor y0 y1 x0 x1
    set blocked [expr {$blocked + $y1 - $y0}]
    puts "check_floorplan: M6 corridor [um $y0] to [um $y1] um, centre [um [expr {($y0 + $y1) / 2}]] um"
    if {$x0 > [$die xMin] || $x1 < [$die xMax]} {
      fail_item corridors "corridor at [um $y0] um spans [um $x0] to [um $x1] um, not the full width"
    }
    if {abs(($y0 + $y1) / 2.0 - $fraction * $height) > [ord::microns_to_dbu 1.0]} {
      fail_item corridors "the corridor at [um $y0] um is not centred at $fraction of the height"
    }
  }
  if {abs($blocked - $height / 3.0) > 2 * [$m6 getPitch]} {
    fail_item corridors "the corridors block [um $blocked] um of [um $height] um, not a third"
  }
}

# Check the routing layers against the flow settings
set max_layer [dict get $expected max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set flow_layer {}
foreach file [list flow/common/settings.mk flow/$level/config.mk] {
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> flow_layer
    }
    close $channel
  }
}
if {$flow_layer eq {} || [$tech findLayer $flow_layer] eq "NULL"} {
  fail_item layers "no MAX_ROUTING_LAYER found in the flow settings"
} elseif {[[$tech findLayer $flow_layer] getRoutingLevel] > $max_level} {
  fail_item layers "the flow routes up to $flow_layer, above $max_layer"
} else {
  puts "check_floorplan: the flow routes up to $flow_layer"
}
if {[$block getMaxRoutingLayer] > $max_level} {
  fail_item layers "the database allows routing up to level [$block getMaxRoutingLayer], above $max_layer"
}

# Check the signal pins by edge, stretch and layer
set rules [dict get $expected pins]
set pin_layers [dict get $expected pin_layers]
set edge_end(north) 0
set edge_end(south) 0
set edge_end(east) 0
set edge_end(west) 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] <= $tolerance} { set edge_end(north) [expr {max($edge_end(north), [$box xMax])}] }
  if {[$box yMin] - [$core yMin] <= $tolerance} { set edge_end(south) [expr {max($edge_end(south), [$box xMax])}] }
  if {[$core xMax] - [$box xMax] <= $tolerance} { set edge_end(east) [expr {max($edge_end(east), [$box yMax])}] }
  if {[$box xMin] - [$core xMin] <= $tolerance} { set edge_end(west) [expr {max($edge_end(west), [$box yMax])}] }
}

set slot_buses [dict get $expected slot_buses]
set bus_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr bus_bits $bus
  }
}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]

  # Find the rule that covers the port
  set rule {}
  if {[regexp {^(\w+)_(valid|data)\[(\d+)\]$} $name -> bus kind bit] && $bus in $slot_buses} {
    set slot [expr {$bit / ([dict get $bus_bits ${bus}_$kind] / 4)}]
    foreach candidate $rules {
      if {[lindex $candidate 3] eq [list slot $slot]} {
        set rule $candidate
      }
    }
  } else {
    foreach candidate $rules {
      if {[lindex $candidate 3 0] eq "slot"} {
        continue
      }
      foreach pattern [lindex $candidate 3] {
        if {$rule eq {} && [string match $pattern $name]} {
          set rule $candidate
        }
      }
    }
  }
  if {$rule eq {}} {
    fail_item pins "$name has no expected edge"
    continue
  }
  lassign $rule edge stretch where

  # Find where the pin is
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend shapes {*}[$bpin getBoxes]
    }
  }
  if {[llength $shapes] == 0} {
    fail_item pins "$name is not placed"
    continue
  }
  incr checked
  foreach shape $shapes {
    if {[$shape yMax] == [$die yMax]} {
      set actual north
    } elseif {[$shape yMin] == [$die yMin]} {
      set actual south
    } elseif {[$shape xMax] == [$die xMax]} {
      set actual east
    } elseif {[$shape xMin] == [$die xMin]} {
      set actual west
    } else {
      set actual inside
    }
    set layer [[$shape getTechLayer] getName]
    if {$edge in {north south}} {
      set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set fraction [expr {double($along - [$die xMin]) / $width}]
    } else {
      set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set fraction [expr {double($along - [$die yMin]) / $height}]
    }
    lassign $stretch from to
    if {$actual ne $edge} {
      fail_item pins "$name is on the $actual edge, expected $edge"
    } elseif {$fraction < $from || $fraction > $to} {
      fail_item pins [format "%s lies at %.2f of the %s edge, expected %s to %s" $name $fraction $edge $from $to]
    } elseif {$where eq "past_macros" && $along <= $edge_end($edge)} {
      fail_item pins "$name at [um $along] um lies in front of a memory on the $edge edge, which ends at [um $edge_end($edge)] um"
    } elseif {$layer ne [dict get $pin_layers $edge]} {
      fail_item pins "$name is on $layer, expected [dict get $pin_layers $edge]"
    }
  }
}
puts "check_floorplan: $checked signal pins checked"

# Check that every flop is a scan flop
set scanned 0
set kept_off 0
foreach inst $sequentials {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scanned
    continue
  }
  set exempt 0
  foreach pattern [dict get $expected unscanned] {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr kept_off
  } else {
    fail_item scan "[$inst getName] is a $master, not a scan flop"
  }
}
puts "check_floorplan: $scanned scan flops, $kept_off kept off the chains"
if {$scanned == 0} {
  fail_item scan "no scan flops in the database"
}

finish
