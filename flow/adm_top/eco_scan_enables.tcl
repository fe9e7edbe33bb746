# adm_top scan enable nets in the ECO's detailed routes

# In the ECO's detailed routes of the top the router found no access point
# at one flop's SE pin, on a net that the ECO had not touched (DRT-1231):
# u_ahb_slave.ahb_hrdata[15] on the third closure pass and
# u_bridge_core.cfg_write on the fourth. The route then runs again with that
# net open (flow/common/eco_route.tcl), and on the fourth pass that second
# run stopped on signal 11 in its fourth guides iteration. Each of the top's
# ECO routes therefore opens the scan enable nets of the top's own cells
# first: they lose their wires and keep their guides from the main route,
# so that the router takes their pins with the ECO's own nets in one run.
proc adm_open_scan_enables {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set opened 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 975 "eco: scan enable net [$net getName] has no guides to route on"
    }
    odb::dbWire_destroy [$net getWire]
    incr opened
  }
  puts "eco: $opened of [llength $nets] scan enable nets opened for the route"
}
