# Hold buffers over a tenth of the cell area

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cells [llength [$block getInsts]]
for {set index 0} {$index < $cells / 4} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "cell_mix: [expr {$cells / 4}] hold buffers added"
