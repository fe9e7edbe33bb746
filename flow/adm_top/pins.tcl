# adm_top pin placement

source flow/adm_top/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]

# Put each pipe's descriptor and verdict ports above or below its own pins
# Pipes 0 and 1 stand on the north edge and pipes 2 and 3 on the south edge.
# The ports take the stretch of the edge that the pipe's pins span.
#
# The verdict's last bit, the epoch, is not the pipe's: the top drives it
# from the band. In the middle of the stretch its wire ran straight over
# the pipe, where the global router gives M7 no capacity above a
# partition's M6 obstruction (with the partitions in, its M7 resources fall
# from 1.95 to 0.96 million, the share of the die outside those
# obstructions), and those two nets left all of the top's global route
# overflow on views with the present pins (runs/top_route.rst). The
# epoch port takes the end of the stretch next to the channel instead, so
# that its wire can run through the channel and the open area.
set epoch [llength [lsearch -all -glob \
  [lmap mterm [[[ord::get_db] findMaster adm_pipe] getMTerms] {$mterm getName}] {verdict_data*}]]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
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
  set epoch_port verdict${pipe}_data\[$epoch\]
  set names [lsearch -all -inline -exact -not \
    [lmap port [get_ports [list desc${pipe}_* verdict${pipe}_*]] {get_name $port}] $epoch_port]
  set_io_pin_constraint -pin_names $names -region $region
  puts "floorplan: desc$pipe and verdict$pipe on $region"
  set reach [ord::microns_to_dbu 4.32]
  if {[[$inst getBBox] xMax] < $die_centre} {
    set epoch_region $edge:[ord::dbu_to_microns [expr {$high - $reach}]]-[ord::dbu_to_microns $high]
  } else {
    set epoch_region $edge:[ord::dbu_to_microns $low]-[ord::dbu_to_microns [expr {$low + $reach}]]
  }
  set_io_pin_constraint -pin_names [list $epoch_port] -region $epoch_region
  puts "floorplan: $epoch_port on $epoch_region"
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
