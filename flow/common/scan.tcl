# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and flavour
# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it and
# the flop is rebuilt under its own name. Until the chains are stitched by
# location, SI takes the flop's own QN, which holds the state in shift and
# leaves placement free of chain wires.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Count what is left unswapped
set plain 0
foreach flop [$block getInsts] {
  if {[regexp {^DFF} [[$flop getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 901 "scan: $plain flops have no scan twin"
}
puts "scan: clock gates kept: [llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]]"
