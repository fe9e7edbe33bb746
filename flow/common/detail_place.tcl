# Pin keep-out removal

# Drop the half-empty bands in front of the memory pins
# Global placement has honoured them by now. The detailed placer would count
# the taps under a partial blockage as out of rows, and the hold buffers that
# come later need the room that the bands kept free.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "floorplan: $removed pin keep-outs removed before detailed placement"
