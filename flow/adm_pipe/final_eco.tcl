# adm_pipe routed database changes

# The pipe's final stage closes the M4 gaps beside the predictor banks' pins
# for the ECO's detailed routes, runs the ECO of every level, then pads the
# memories' clocks and repairs the hold that this costs at their inputs in
# a round of its own, and takes the blockages out again before the database
# is written.
source flow/adm_pipe/final_pin_gaps.tcl
source flow/common/eco.tcl
source flow/adm_pipe/final_memory_clocks.tcl
foreach blockage $::adm_pin_gap_blocks {
  odb::dbObstruction_destroy $blockage
}
puts "eco: [llength $::adm_pin_gap_blocks] pin gap blockages removed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
