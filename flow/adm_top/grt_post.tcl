# adm_top tap routes and partition views after global routing

set block [ord::get_db_block]

# Route the tap nets again on the clock layers
# The global router gives a clock net the signal layers when any of its sinks
# is a register clock in Liberty, and the partitions' clock pins are, so the
# taps ran on M2 to M4 while the trunk above them kept to M6 and M7. For this
# route only, the partitions take stand-ins whose clock-to-output arcs are
# combinational (written by flow/adm_top/fastroute.tcl), and each tap net is
# built again, so that the router takes it as a net inside the tree. Nothing
# is timed on the stand-ins.
foreach entry $::adm_grt_masters {
  lassign $entry inst master
  set name [$master getName]_tap
  if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
    utl::error FLW 944 "grt: [$inst getName] does not take $name"
  }
}
global_route -start_incremental
set taps 0
foreach name $::adm_trunk_nets {
  if {![string match clknet_tap_* $name]} {
    continue
  }
  set iterms [[$block findNet $name] getITerms]
  odb::dbNet_destroy [$block findNet $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr taps
}
global_route -end_incremental
foreach name $::adm_trunk_nets {
  set layers [lsort -unique [lmap guide [[$block findNet $name] getGuides] {[$guide getLayer] getName}]]
  puts "grt: $name guides on [join $layers {, }]"
}
puts "grt: $taps tap nets routed again on the clock layers"

# Put the partitions' own views back
# flow/adm_top/fastroute.tcl gave each partition copy a view without its M6
# obstruction, and blocked those areas at the top, for global routing only.
# The route guides are written by now; the database gets the partitions'
# own views again, without the top's stand-in blockages.
foreach entry $::adm_grt_masters {
  lassign $entry inst master
  if {![$inst swapMaster $master]} {
    utl::error FLW 943 "grt: [$inst getName] does not take [$master getName] back"
  }
}
foreach obstruction $::adm_grt_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "grt: [llength $::adm_grt_masters] partitions on their own views again"
