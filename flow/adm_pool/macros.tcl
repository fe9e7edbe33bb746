# adm_pool macro placement

source flow/common/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set right [ord::dbu_to_microns [$core xMax]]
set pin_band 4.32

# Put bank N in the corner that faces pipe N
# Pipes 0 and 2 stand west of the pool, 1 and 3 east, and 0 and 1 north.
# Banks face the logic, so the west ones are mirrored.
set bank 0
foreach inst [macros_of fakeregfile_128x64] {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$bank % 2 == 0 ? 0 : $right - $width}]
  set y [expr {$bank < 2 ? [below_on_grid [expr {[$core yMax] - [[$inst getMaster] getHeight]}]] \
    : [above_on_grid [$core yMin]]}]
  set y [ord::dbu_to_microns $y]
  set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr bank
}

# Fix the banks and keep a half-empty band in front of their pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    add_pin_keep_out $inst $pin_band 50
    puts "floorplan: [$inst getName] at [$inst getOrient], pins [pin_side $inst]"
  }
}

# Leave a third of the M6 tracks to the top, in one corridor on the middle
# The top's band, which holds its configuration, credit and departure
# wires, crosses the pool at half its height. Two corridors at a quarter of
# the height left those wires no way across, and the top's global route
# overflowed over the pool (runs/top_route.rst).
set layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set pitch [$layer getPitchY]
set half_width [expr {int(ceil([$die dy] / $pitch / 3.0)) * $pitch / 2}]
set centre [expr {[$die dy] / 2}]
odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half_width}] \
  [$die xMax] [expr {$centre + $half_width}]
puts [format "floorplan: M6 corridor of %.3f um at %.3f um" \
  [ord::dbu_to_microns [expr {2 * $half_width}]] [ord::dbu_to_microns $centre]]
