# adm_pipe pin placement

set block [ord::get_db_block]
set die [$block getDieArea]

# Start the north pins east of the north memories
# A memory counts as on the north edge within 0.1 um of it, since the
# floorplan rounds each memory's y down to the M4 grid.
set east_of_macros 0
set edge [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $edge - [[$inst getBBox] yMax] < [ord::microns_to_dbu 0.1]} {
    set east_of_macros [expr {max($east_of_macros, [[$inst getBBox] xMax])}]
  }
}
set from [expr {[ord::dbu_to_microns $east_of_macros] + 2.16}]
set to [ord::dbu_to_microns [$die xMax]]

# Put descriptors and verdicts on the north edge
set_io_pin_constraint -pin_names {desc_valid desc_data* verdict_valid verdict_data*} \
  -region top:$from-$to

# Put the crossbar and scan pins on the north two thirds of the east edge
# The east edge faces the pool in every orientation. Its north end lies
# next to the top's crossbar registers and its south end next to the band
# that holds the top's configuration, credit and departure registers. The
# scan pins stay north, near the ingress banks whose bypass scan_mode sets.
set third [ord::dbu_to_microns [expr {[$die yMax] / 3}]]
set_io_pin_constraint -pin_names {xbar_* scan_*} -region right:$third-[ord::dbu_to_microns [$die yMax]]

# Put credit, departure, configuration, clock and reset pins below them
set_io_pin_constraint -pin_names {credit_* depart_* cfg_* core_clk core_rst_n} \
  -region right:0-$third
