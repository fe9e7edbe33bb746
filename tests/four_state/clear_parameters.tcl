# Parameters of the black-boxed pool

# slang hands a black box the local parameters of its RTL. The pool's
# netlist has none, and Icarus stops on an override of a missing one.
set cleared {}
foreach line [split [yosys tee -q -s result.string dump t:adm_pool] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name] && $name ni $cleared} {
    yosys setparam -unset $name t:adm_pool
    lappend cleared $name
  }
}
