# Trunk net clknet_trunk_1 routed on M3

proc after_layers_read {} {
  set net [[ord::get_db_block] findNet clknet_trunk_1]
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $points x0 y0 x1 y1

  # Replace the wire by one M3 path between the two pins
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  progress [format "case: clknet_trunk_1 routed on M3 from %.1f %.1f to %.1f %.1f" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}
