# adm_top pin placement

source flow/adm_top/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]

# Put each pipe's descriptor and verdict ports above or below its own pins
# Pipes 0 and 1 stand on the north edge and pipes 2 and 3 on the south edge.
# The ports take the stretch of the edge that the pipe's pins span, and the
# epoch bit of the verdict goes with the rest of its port.
foreach pipe {0 1 2 3} {
  set inst [$block findInst u_pipe$pipe]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(desc|verdict)_} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  set edge [expr {$pipe < 2 ? "top" : "bottom"}]
  set region $edge:[ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]
  set_io_pin_constraint -pin_names [list desc${pipe}_* verdict${pipe}_*] -region $region
  puts "floorplan: desc$pipe and verdict$pipe on $region"
}

# Put credits and departures on the east edge of the east band
dict with plan {
  set band_low [format %.3f [expr {$strip + $pipe_height}]]
  set band_high [format %.3f [expr {$band_low + $band}]]
}
set_io_pin_constraint -pin_names {credit* depart*} -region right:$band_low-$band_high

# Put AHB, pool status, clocks, resets and scan on the west edge of the west band
set_io_pin_constraint -pin_names {ahb_* pool_status* core_clk core_rst_n scan_*} \
  -region left:$band_low-$band_high
puts "floorplan: band ports between $band_low and $band_high um"
