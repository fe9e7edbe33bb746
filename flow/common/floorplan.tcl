# Partition floorplan procedures

# Size the die from the synthesized area
# Cell area counts each DFFHQN at the area of its scan twin, since the swap
# comes after the floorplan. The die is made of whole mirror quanta (1.728 um
# wide, 8.64 um high), so that mirrored copies stay on sites and tracks. The
# core stands two rows in from the north and south edges, because pdngen
# drops the vias of a rail that lies on the die edge.
proc size_partition {utilization aspect keep_out min_width min_height} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ($width + 2 * $keep_out) * ($height + 2 * $keep_out)}]
    } else {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }

  set core_area [expr {$cell_area / $utilization + $macro_area}]
  set height [expr {max($min_height, sqrt($core_area * $aspect))}]
  set height [expr {max(ceil($min_height / 8.64 - 1e-6), round($height / 8.64)) * 8.64}]
  set width [expr {max($min_width, $core_area / $height)}]
  set width [expr {ceil($width / 1.728 - 1e-6) * 1.728}]
  puts [format "floorplan: cells %.1f um2, macros with keep-outs %.1f um2" $cell_area $macro_area]
  puts [format "floorplan: core %.3f x %.3f um, %.1f%% of the free area in cells" \
    $width $height [expr {100 * $cell_area / ($width * $height - $macro_area)}]]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "0 0.54 %.3f %.3f" $width [expr {$height - 0.54}]]
}

# Instances of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Round a y coordinate in dbu down or up to the grid that place_macro snaps to
proc below_on_grid {y} {
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  return [expr {$y / $pitch * $pitch}]
}

proc above_on_grid {y} {
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  return [expr {($y + $pitch - 1) / $pitch * $pitch}]
}

# Block a share of the M6 tracks in two horizontal corridors
# The corridors are centred a quarter of the height from the top and the
# bottom, so every orientation of the partition leaves them in one place.
proc add_m6_corridors {share} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set pitch [$layer getPitchY]
  set height [$die dy]
  set tracks [expr {$height / $pitch}]
  set half_width [expr {int(ceil($tracks * $share / 2.0)) * $pitch / 2}]
  foreach centre [list [expr {$height / 4}] [expr {3 * $height / 4}]] {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half_width}] \
      [$die xMax] [expr {$centre + $half_width}]
  }
  puts [format "floorplan: M6 corridors of %.3f um at %.3f and %.3f um" \
    [ord::dbu_to_microns [expr {2 * $half_width}]] \
    [ord::dbu_to_microns [expr {$height / 4}]] [ord::dbu_to_microns [expr {3 * $height / 4}]]]
}

# Keep cells out of a band in front of a macro's pins
# The band holds at most the given share of cells, which leaves room for
# the hold buffers that the memory inputs need.
proc add_pin_keep_out {inst depth density} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $depth]
  switch [pin_side $inst] {
    west { set area [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    south { set area [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
  }
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setMaxDensity $density
}

# Edge of a placed macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  }
}
