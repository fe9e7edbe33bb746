# Netlist for the shift simulation

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
