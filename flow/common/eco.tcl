# Routed database changes

# ORFS has copied 5_route.odb to 6_1_fill.odb by now, and this hook writes
# that file again with the changes below.
set block [ord::get_db_block]
set buffer_master BUFx2_ASAP7_75t_R

# Find the ports that meet a flop with no buffer between
# Scan stitching joins scan_in to the first flop of a chain and the last
# flop to scan_out after the flow has buffered the other ports.
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend ports $bterm
      break
    }
  }
}
puts "eco: [llength $ports] ports to buffer"
if {[llength $ports] == 0} {
  return
}

# Note the filler masters, since the finish stage has no FILL_CELLS
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}

# Open the routing for incremental changes
remove_fillers
global_route -start_incremental

# Buffer each of those ports beside its pin
set changed {}
foreach bterm $ports {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 1.0), [ord::dbu_to_microns [$core yMax]] - 1.0)}]
  set buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
  insert_buffer -buffer_cell $buffer_master -net [$net getName] -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  lappend changed $net [$block findNet ${buffer_name}_net]
  puts "eco: $name buffered by $buffer_name"
}

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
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
foreach net $changed {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $fillers
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
