# Clock arrivals, clock pads and extraction for the tree and ECO steps

# The arrivals per corner come from the sign-off command's SDC helpers,
# which the constraints read too.
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

# Arrival of core_clk at a pin at one corner, in ps
proc adm_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {$clock eq "core_clk" && [dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "clock: no core_clk arrival at $pin at the $corner corner"
}

# Put a clock buffer ahead of a driver's input A, beside the driver
# The driver moves to a new clock net that the buffer drives. The buffer
# stands at the driver's location, for the legalizer to move.
proc adm_clock_pad {driver name master net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set input [$driver findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Extract the routed wires and time every corner with them
# The extraction runs in a session of its own on a copy of the database:
# extraction orders the wires of every net, and a detailed route that
# followed would find violations on the reordered pin patches and route
# much of the level again (flow/common/eco_extract.tcl).
proc adm_eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set copy $::env(RESULTS_DIR)/${name}_extract.odb
  write_db $copy
  set ::env(ADM_EXTRACT_ODB) $copy
  set ::env(ADM_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/common/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
