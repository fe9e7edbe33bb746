# Placement picture data

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set output [open $::env(PICTURE_BOXES) w]

# Name the group of a cell by its first hierarchy level
# Flat netlists join the levels with a dot and hierarchical ones with a
# slash. Cells that synthesis named by number have no group.
proc group_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> group]} {
    return $group
  }
  return logic
}

# Write the die, the core and the rows' extent
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $output "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write macros, taps and cells by group
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell:[group_of [$inst getName]]
  }
  puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $output "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $output
puts "picture: wrote $::env(PICTURE_BOXES)"
