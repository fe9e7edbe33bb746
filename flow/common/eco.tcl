# Routed database changes

# ORFS has copied 5_route.odb to 6_1_fill.odb by now, and this hook writes
# that file again with the changes below.
source flow/common/eco_route.tcl
set block [ord::get_db_block]

# Note the filler masters, since the finish stage has no FILL_CELLS
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}

# Open the routing for incremental changes
# The timing ECO's buffers come after this, so that the route finds their
# new nets, which otherwise have neither guides nor wires.
remove_fillers
adm_eco_views_on
global_route -start_incremental

# Swap cells to faster flavours on the extracted wires, where the level asks
# A level's own hook may have listed cells already, whose nets are routed
# again here with the rest.
if {![info exists ::adm_eco_resized]} {
  set ::adm_eco_resized {}
}
if {[info exists ::env(ADM_ECO_TIMING)] && $::env(ADM_ECO_TIMING)} {
  source flow/common/eco_timing.tcl
}

set buffer_master BUFx2_ASAP7_75t_R

# Find the ports that meet a flop with no buffer between, and the scan inputs
# Scan stitching joins scan_in to the first flop of a chain and the last
# flop to scan_out after the flow has buffered the other ports. A scan input
# that reaches its flop through hold buffers alone gets a port buffer too,
# since on the pool its hold at the fast corner came out 0.15 ps short once
# extracted.
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 0
  set meets_flop 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]] || [string match input* [$inst getName]]} {
      set buffered 1
    }
    if {[[$inst getMaster] isSequential]} {
      set meets_flop 1
    }
  }
  if {$meets_flop || (!$buffered && [string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT")} {
    lappend ports $bterm
  }
}
puts "eco: [llength $ports] ports to buffer"

# Nets that the detailed route left with a violation are routed again
set violations [adm_violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "eco: [llength $violations] nets with a violation from the detailed route"
if {[llength $ports] == 0 && [llength $violations] == 0 && [llength $::adm_eco_resized] == 0} {
  filler_placement $fillers
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

# Buffer each of those ports beside its pin
# The port keeps its own net, which has the port's name in the netlist, and
# the cells on the other side of the buffer move to a new net.
set master [[ord::get_db] findMaster $buffer_master]
set changed {}
foreach bterm $ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  set buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set inner_net [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $net $inner_net
  puts "eco: $name buffered by $buffer_name"
}

# Legalize the new and resized cells only
foreach inst $::adm_eco_resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend changed [$iterm getNet]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]
      && [lsearch -exact $::adm_eco_resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route the changed nets again
foreach net [concat $changed $violations] {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
adm_eco_route $::env(REPORTS_DIR)/6_eco_drc.rpt
filler_placement $fillers
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
