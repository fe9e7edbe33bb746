# adm_top steps before detailed placement

source flow/common/detail_place.tcl
source flow/adm_top/plan.tcl

# Drop the register fences before detailed placement
# Global placement has put every register inside its fence. This OpenROAD's
# check_placement stops on a fenced design with a vector range error, and
# its placement improver moves fenced cells out and leaves overlaps
# (DPL-0200, DPL-0033). Without the fences, the detailed placer legalizes
# the registers where they stand.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr removed
}
puts "floorplan: $removed register fences removed before detailed placement"

# Drivers and repeaters of the long point-to-point wires
# The lengths are derived in "Physical flow", section "Long wires of the
# top": a BUFx2 meets the slew target up to 120 um of crossbar wire, and each
# row below gives the longest wire, in um, that a driver of that size meets
# it on. A wire longer than the last row gets a repeater on the band's rows
# at the mouth of a channel beside the pool, the only rows between the areas
# north and south of the pool. A net with several sinks is left to the
# resizer, which buffers it at its branches, inside the regions.
set short_wire 120.0
set ::adm_drives {
  165.0 BUFx4_ASAP7_75t_L INVx4_ASAP7_75t_L
  190.0 BUFx6f_ASAP7_75t_L INVx6_ASAP7_75t_L
  205.0 BUFx12f_ASAP7_75t_L INVx11_ASAP7_75t_L
}
set longest [lindex $::adm_drives end-2]

# Find the half perimeter of a set of points, in um
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Find the centre of an instance pin, in um
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Give a buffer or an inverter the smallest drive that meets a length
# A driver that is already stronger keeps its own master.
proc size_driver {inst length} {
  set old [[$inst getMaster] getName]
  set column [expr {[string match INV* $old] ? 2 : 1}]
  foreach {reach buffer inverter} $::adm_drives {
    set master [expr {$column == 2 ? $inverter : $buffer}]
    if {$length <= $reach} {
      break
    }
  }
  regexp {x(\d+)} $old -> old_drive
  regexp {x(\d+)} $master -> new_drive
  if {$old_drive >= $new_drive} {
    return ""
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error FLW 950 "place: [$inst getName] does not take $master"
  }
  return $master
}

set plan [top_plan]
dict with plan {
  set band_y [expr {$strip + $pipe_height + $band / 2}]
  set sites [list [list [expr {($pipe_width + $pool_x) / 2}] $band_y] \
    [list [expr {($pool_x + $pool_width + $width - $pipe_width) / 2}] $band_y]]
}

# Plan each point-to-point net that a buffer or an inverter drives
set sized {}
set repeaters 0
set worst {0.0 ""}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] != 1 || ![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set source [pin_point $driver]
  set points [lmap iterm $sinks {pin_point $iterm}]
  set length [half_perimeter [concat [list $source] $points]]
  if {$length > [lindex $worst 0]} {
    set worst [list $length [$net getName]]
  }
  if {$length <= $short_wire} {
    continue
  }

  # Put a repeater at the site that keeps the wire shortest
  if {$length > $longest} {
    set best {}
    foreach site $sites {
      set detour [expr {[half_perimeter [list $source $site]] + [half_perimeter [concat [list $site] $points]]}]
      if {$best eq {} || $detour < [lindex $best 0]} {
        set best [list $detour $site]
      }
    }
    lassign [lindex $best 1] x y
    incr repeaters
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] xbar_repeater_$repeaters]
    set far [odb::dbNet_create $block xbar_repeater_${repeaters}_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $far
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    set far_length [half_perimeter [concat [list [list $x $y]] $points]]
    set master [size_driver $repeater $far_length]
    puts [format "place: %s %.1f um, repeater %s at %.1f %.1f, %.1f um beyond it" \
      [$net getName] $length $master $x $y $far_length]
    if {$far_length > $longest} {
      utl::warn FLW 951 [format "place: %s is %.1f um beyond its repeater, over %.0f um" [$net getName] $far_length $longest]
    }
    set length [half_perimeter [list $source [list $x $y]]]
  }

  # Size the driver for what is left of the wire
  if {$length > $short_wire} {
    set master [size_driver [$driver getInst] $length]
    if {$master ne ""} {
      dict incr sized $master
    }
  }
}
global_connect
puts [format "place: longest point-to-point wire from a buffer or an inverter %.1f um (%s)" {*}$worst]
puts "place: point-to-point wires over $short_wire um, drivers sized: [expr {[dict size $sized] ? $sized : "none"}],\
  repeaters: $repeaters"
