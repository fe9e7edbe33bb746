# Pipe descriptor pin moved to the east edge

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name desc_valid -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] 50.0] \
  -pin_size {0.084 0.024} -force_to_die_boundary
