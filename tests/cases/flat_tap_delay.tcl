# Clock tap of pipe 2 made 500 ps late

proc after_constraints {} {
  foreach load [get_pins -of_objects [get_nets u_pipe2/core_clk]] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    set pins [$load connected_pin_iterator]
    while {[$pins has_next]} {
      set driver [$pins next]
      if {![$driver is_driver] || [$driver is_hierarchical]} {
        continue
      }

      # Add to the nominal delay of the wire, midway between early and late
      set wire [expr {([get_property $load arrival_max_rise] + [get_property $load arrival_min_rise] \
        - [get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]) / 2.0}]
      set_assigned_delay -net -from $driver -to $load [expr {$wire + 500}]
      progress [format "case: %s to %s from %.1f to %.1f ps" [get_full_name $driver] [get_full_name $load] $wire [expr {$wire + 500}]]
    }
    $pins finish
  }
}
