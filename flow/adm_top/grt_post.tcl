# adm_top partition views back after global routing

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
