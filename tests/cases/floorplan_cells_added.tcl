# Pipe netlist grown by a tenth of its cell area

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set count [expr {$cell_area / 10 / $buffer_area}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer grown[expr {900000 + $index}]
}
puts "check_floorplan: $count buffers added"
