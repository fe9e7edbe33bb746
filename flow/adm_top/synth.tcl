# adm_top synthesis

source $::env(SCRIPTS_DIR)/synth.tcl

# Clear the parameters that the black boxes keep from their RTL
# slang hands a black box the local parameters of its module. The
# partition views have none, and OpenSTA cannot read them on a cell.
set cleared {}
foreach line [split [tee -q -s result.string dump t:adm_pipe t:adm_pool] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name] && $name ni $cleared} {
    setparam -unset $name t:adm_pipe t:adm_pool
    lappend cleared $name
  }
}
puts "synth: cleared [llength $cleared] parameters on the partitions"
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
