# adm_pool pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {[$die yMax] / 2}]]
set top [ord::dbu_to_microns [$die yMax]]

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

# Put the buses of each pipe on the half edge that faces it
set_io_pin_constraint -pin_names [slot_pins 0] -region left:$middle-$top
set_io_pin_constraint -pin_names [slot_pins 1] -region right:$middle-$top
set_io_pin_constraint -pin_names [slot_pins 2] -region left:0-$middle
set_io_pin_constraint -pin_names [slot_pins 3] -region right:0-$middle

# Put status, configuration, clock, reset and scan on the north edge
set_io_pin_constraint -pin_names {xbar_status* cfg_* core_clk core_rst_n scan_*} -region top:*
