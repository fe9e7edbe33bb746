# adm_pool pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {[$die yMax] / 2}]]
set top [ord::dbu_to_microns [$die yMax]]

# Name every bit of slot N of the per-pipe buses
proc slot_pins {slot} {
  set names {}
  foreach {bus width} {xbar_req 34 xbar_res 2 xbar_adj 25 depart 12} {
    lappend names ${bus}_valid\[$slot\]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names ${bus}_data\[[expr {$slot * $width + $bit}]\]
    }
  }
  return $names
}

# Put the buses of each pipe on the half edge that faces it
set_io_pin_constraint -pin_names [slot_pins 0] -region left:$middle-$top
set_io_pin_constraint -pin_names [slot_pins 1] -region right:$middle-$top
set_io_pin_constraint -pin_names [slot_pins 2] -region left:0-$middle
set_io_pin_constraint -pin_names [slot_pins 3] -region right:0-$middle

# Put status, configuration, clock, reset and scan on the north edge
set_io_pin_constraint -pin_names {xbar_status* cfg_* core_clk core_rst_n scan_*} -region top:*
