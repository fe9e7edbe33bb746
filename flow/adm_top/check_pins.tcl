# adm_top crossbar pin check, sourced by the floorplan once the partitions stand

set block [ord::get_db_block]

# Stop if a crossbar pin faces a channel
# The channels beside the pool are 6.9 um wide and meet the open areas north
# and south of the pool at narrow mouths. A pipe's crossbar pin whose height
# lies within the pool's, or a pool crossbar pin on its west or east edge,
# sends its wire through a channel to the crossbar registers, and the top's
# global route overflowed at those mouths (runs/top_route.rst). The pool's
# status pins go to the west band through the band's own mouth.
set pool_box [[$block findInst u_pool] getBBox]
set facing {}
set edge [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match xbar_* $pin_name] || [string match xbar_status* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$inst getName] eq "u_pool"} {
      set bad [expr {$x - [$box xMin] < $edge || [$box xMax] - $x < $edge}]
    } else {
      set bad [expr {$y > [$pool_box yMin] && $y < [$pool_box yMax]}]
    }
    if {$bad} {
      lappend facing "[$inst getName]/$pin_name"
    }
  }
}
if {[llength $facing] > 0} {
  utl::error FLW 933 "floorplan: [llength $facing] crossbar pins face a channel beside the pool,\
    such as [lrange $facing 0 4]"
}
puts "floorplan: no crossbar pin faces a channel"
