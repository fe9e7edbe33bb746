# adm_pipe macro placement

source flow/common/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set gap 2.16
set pin_band 4.32

# Stand the predictor banks down the west edge, pins east
# place_macro snaps upwards to the M4 grid, so each y is rounded down to it
# first to keep the top bank inside the core.
set y [$core yMax]
foreach inst [macros_of fakeregfile_128x64] {
  set y [below_on_grid [expr {$y - [[$inst getMaster] getHeight]}]]
  place_macro -macro_name [$inst getName] -location [list 0 [ord::dbu_to_microns $y]] -orientation MY
  set y [expr {$y - [ord::microns_to_dbu $gap]}]
}

# Stand the ledger in the south-west corner, pins east
# Right under the banks it lay inside the lower M6 corridor, which has no
# supply straps, and its power reached the straps over 5 to 10 um of M5
# alone: 1.40% of drop at its pins with the memories' stated power.
foreach inst [macros_of fakeram7_64x28] {
  place_macro -macro_name [$inst getName] -location [list 0 [ord::dbu_to_microns [$core yMin]]] -orientation MY
}
set tall [lindex [macros_of fakeregfile_128x64] 0]
set column_east [ord::dbu_to_microns [[$tall getMaster] getWidth]]

# Stand the ingress banks in a row along the north edge, pins east
# Each bank keeps its pin band free on its east side. A bank turned on its
# side would put its M4 pins along a horizontal edge, where the router found
# no legal access to them.
set x [expr {$column_east + $pin_band + $gap}]
foreach inst [macros_of fakeregfile_32x46] {
  set y [below_on_grid [expr {[$core yMax] - [[$inst getMaster] getHeight]}]]
  place_macro -macro_name [$inst getName] -location [list $x [ord::dbu_to_microns $y]] -orientation MY
  set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $pin_band + $gap}]
}

# Fix the memories and keep a half-empty band in front of their pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    add_pin_keep_out $inst $pin_band 50
    puts "floorplan: [$inst getName] at [$inst getOrient], pins [pin_side $inst]"
  }
}

# Leave a third of the M6 tracks to the top
add_m6_corridors [expr {1.0 / 3}]
