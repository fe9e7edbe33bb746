# Cell mix check

set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base

# Take the furthest database of the level
set database {}
if {[info exists ::env(CELL_MIX_ODB)] && $::env(CELL_MIX_ODB) ne ""} {
  set database $::env(CELL_MIX_ODB)
} else {
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $results/$stage.odb]} {
      set database $results/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "cell_mix: ERROR no database for $level"
  puts "cell_mix: FAIL"
  exit 1
}
puts "cell_mix: reading $database"
read_db $database

# Apply a bad case to the loaded copy
if {[info exists ::env(CELL_MIX_CASE)] && $::env(CELL_MIX_CASE) ne ""} {
  puts "cell_mix: applying $::env(CELL_MIX_CASE)"
  source $::env(CELL_MIX_CASE)
}

# Count the standard cells, leaving out macros, partitions and physical cells
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }

  # Hold repair names its buffers hold<n>
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "cell_mix: ERROR no standard cells in $database"
  puts "cell_mix: FAIL"
  exit 1
}

# Hold both shares to the specification's limits
set failed 0
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
puts [format "cell_mix: SLVT %d of %d standard cells, %.1f%% (limit 32%%): %s" $slvt $cells $share $verdict]
if {$verdict eq "FAIL"} {
  puts "cell_mix: ERROR SLVT share above 32%"
  incr failed
}

set share [expr {100.0 * $hold_area / $area}]
set verdict [expr {$share < 10.0 ? "PASS" : "FAIL"}]
puts [format "cell_mix: hold buffers %d cells, %.1f of %.1f um2, %.2f%% (limit under 10%%): %s" \
  $hold_cells $hold_area $area $share $verdict]
if {$verdict eq "FAIL"} {
  puts "cell_mix: ERROR hold buffer area at 10% or above"
  incr failed
}

if {$failed} {
  puts "cell_mix: FAIL"
  exit 1
}
puts "cell_mix: PASS"
