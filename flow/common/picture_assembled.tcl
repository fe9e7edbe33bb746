# Picture data of the assembled block, from the final databases

# The top's own cells, its pins and the partitions' outlines come from the
# top's final database, and each partition copy's memories and cells from
# that partition's final database, placed by the copy's location and
# orientation. A cell is grouped by its level and its first hierarchy level.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set output [open $::env(PICTURE_BOXES) w]

proc group_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> group]} {
    return $group
  }
  return logic
}

# Box of a partition's shape in the top, for the copy's orientation
proc place_box {box inst width height} {
  set origin [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "picture: [$inst getName] stands at [$inst getOrient]" }
  }
  return [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
    [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
}

set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $output "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $output "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    set name [$master getName]
    if {![dict exists $partitions $name]} {
      set path build/$name/results/asap7/$name/base/6_final.odb
      if {![file exists $path]} {
        error "picture: no final database $path for [$inst getName]"
      }
      set db [odb::dbDatabase_create]
      odb::read_db $db $path
      dict set partitions $name [[$db getChip] getBlock]
    }
    set part [dict get $partitions $name]
    set part_die [$part getDieArea]
    set count 0
    foreach cell [$part getInsts] {
      set cell_master [$cell getMaster]
      if {[$cell_master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$cell_master getName]]
          || [string match FILLER* [$cell_master getName]] || [string match DECAP* [$cell_master getName]]} {
        continue
      }
      if {[$cell_master isBlock]} {
        set kind memory
      } else {
        set kind cell:[string map {adm_ {}} $name].[group_of [$cell getName]]
      }
      puts $output "$kind [place_box [$cell getBBox] $inst [$part_die xMax] [$part_die yMax]]"
      incr count
    }
    puts "picture: [$inst getName] ([$inst getOrient]) with $count cells of $name"
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    puts $output "cell:top [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $output
puts "picture: wrote $::env(PICTURE_BOXES)"
