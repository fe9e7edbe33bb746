# adm_pipe routed database changes

# The pipe's final stage closes the M4 gaps beside the predictor banks' pins
# for the ECO's detailed route, runs the ECO of every level, and takes the
# blockages out again before the database is written.
source flow/adm_pipe/final_pin_gaps.tcl
source flow/common/eco.tcl
foreach blockage $::adm_pin_gap_blocks {
  odb::dbObstruction_destroy $blockage
}
puts "eco: [llength $::adm_pin_gap_blocks] pin gap blockages removed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
