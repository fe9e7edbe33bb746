# Stand-in layout outputs of one level

set level $::env(LEVEL)
set out $::env(STAND_IN_DIR)
set results build/$level/results/asap7/$level/base

# Take the furthest database of the level
set database {}
foreach stage {6_final 5_route 4_cts 3_place} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  puts "stand_in: ERROR no database for $level in $results"
  puts "stand_in: FAIL"
  exit 1
}
puts "stand_in: $level from $database"

# Read the slow corner's cells
# The kit puts timing groups on some output pins, and every read warns of them.
source tests/flat_timing/libraries.tcl
suppress_message STA 1212
foreach file [corner_liberty SS slow] {
  read_liberty $file
}
read_db $database

# Write the netlist
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v
puts "stand_in: wrote $out/layout/final.v"

# Estimate parasitics from placement
# Clock wires are estimated on M5, the layer that the flow's trees use. The
# estimate is the same at every corner, so the fast corner gets a copy.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "stand_in: wrote $out/parasitics/SS.spef and FF.spef"
puts "stand_in: PASS"
