# adm_pool pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {[$die yMax] / 2}]]

# Name every bit of slot N of the per-pipe buses
# A slot is a quarter of each bus, so the widths are counted on the ports.
proc slot_pins {slot} {
  set names {}
  foreach bus {xbar_req xbar_res xbar_adj depart} {
    lappend names ${bus}_valid\[$slot\]
    set width [expr {[llength [get_ports ${bus}_data*]] / 4}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names ${bus}_data\[[expr {$slot * $width + $bit}]\]
    }
  }
  return $names
}

# Find the stretch of the north and south edges between the corner banks
# A bank counts as on the west side if it starts within 0.1 um of the core's
# west edge, and on the east side if it ends within 0.1 um of the east edge.
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set margin [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < $margin} {
    set west [expr {max($west, [$box xMax])}]
  }
  if {[$core xMax] - [$box xMax] < $margin} {
    set east [expr {min($east, [$box xMin])}]
  }
}
set from [expr {[ord::dbu_to_microns $west] + 2.16}]
set to [expr {[ord::dbu_to_microns $east] - 2.16}]
set centre [expr {($from + $to) / 2}]

# Put the buses of each pipe on the half of the north or south edge nearest it
# The top stands the pool between the two columns of pipes and 6.9 um from
# them, so its west and east edges face narrow channels, while its north and
# south edges face the open areas that hold the top's crossbar registers and
# the pipes' crossbar pins. Slot pins on the west and east edges sent their
# wires up and down the channels to those areas, where the top's global
# route overflowed (runs/top_route.rst).
set_io_pin_constraint -pin_names [slot_pins 0] -region top:$from-$centre
set_io_pin_constraint -pin_names [slot_pins 1] -region top:$centre-$to
set_io_pin_constraint -pin_names [slot_pins 2] -region bottom:$from-$centre
set_io_pin_constraint -pin_names [slot_pins 3] -region bottom:$centre-$to

# Put status, configuration, reset and scan on the middle of the west edge
# The band between the pipes crosses the pool's middle, and the top's
# configuration bridge, status registers and scan ports stand at its west
# end. The pins take the 17.28 um of the band's height.
set band 17.28
set_io_pin_constraint -pin_names {xbar_status* cfg_* core_rst_n scan_*} \
  -region left:[expr {$middle - $band / 2}]-[expr {$middle + $band / 2}]

# Put the clock pin on the north edge, under the top's centre clock buffer
set_io_pin_constraint -pin_names {core_clk} -region top:$from-$to
