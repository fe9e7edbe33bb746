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

# Put the crossbar and scan pins on the part of the east edge beyond the pool
# The east edge faces the pool in every orientation. The top stands the
# pool, 120.96 um high, centred between the two pipes of a column, which are
# 17.28 um apart, so the pool covers the 51.84 um of the edge nearest the
# band, and the 6.9 um channel lies between. The rest of the edge, 43.2 um,
# faces the open area north or south of the pool, where the top's crossbar
# registers stand. Crossbar pins in front of the channel sent some 150 wires
# up the channels and over the pipes' edges on M7 to that area, which is
# where the top's global route overflowed (runs/top_route.rst). The top's
# floorplan stops if a crossbar pin of any copy faces the pool. The scan
# pins stay north, near the ingress banks whose bypass scan_mode sets.
set open_edge 43.2
set top [ord::dbu_to_microns [$die yMax]]
set xbar_from [expr {$top - $open_edge + 1.08}]
set_io_pin_constraint -pin_names {xbar_* scan_*} -region right:$xbar_from-$top

# Put credit, departure, configuration, clock and reset pins at the south end
# The channel beside the pool meets the band that holds the top's
# configuration, credit and departure registers at the south end of the
# edge. These pins take the 21.6 um next to that mouth.
set_io_pin_constraint -pin_names {credit_* depart_* cfg_* core_clk core_rst_n} \
  -region right:0-21.6
