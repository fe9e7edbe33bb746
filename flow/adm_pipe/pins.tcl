# adm_pipe pin placement

set block [ord::get_db_block]
set die [$block getDieArea]

# Start the north pins east of the north memories
set east_of_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [[$block getCoreArea] yMax]} {
    set east_of_macros [expr {max($east_of_macros, [[$inst getBBox] xMax])}]
  }
}
set from [expr {[ord::dbu_to_microns $east_of_macros] + 2.16}]
set to [ord::dbu_to_microns [$die xMax]]

# Put descriptors and verdicts on the north edge
set_io_pin_constraint -pin_names {desc_valid desc_data* verdict_valid verdict_data*} \
  -region top:$from-$to

# Put the crossbar, credit, departure, configuration, clock, reset and scan
# pins on the east edge, which faces the pool
set_io_pin_constraint -pin_names {xbar_* credit_* depart_* cfg_* core_clk core_rst_n scan_*} \
  -region right:*
