# Liberty read-back

set out $::env(HANDOFF_OUT)
set errors 0
proc fail_item {message} {
  global errors
  incr errors
  puts "read_liberty: ERROR $message"
}

# Read every level's view of every corner
foreach level {adm_pipe adm_pool adm_top} {
  foreach corner {slow typical fast} {
    set file $out/$level/${level}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      fail_item "$file: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      fail_item "$file has no cell $level in library ${level}_$corner"
      continue
    }

    # Count the bit pins by direction and the arcs by role
    # write_timing_model gives VDD and VSS as inputs without arcs, so they
    # are counted apart.
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
      if {[get_name $pin] in {VDD VSS}} {
        dict incr pins supply
      } elseif {![$pin is_bus]} {
        dict incr pins [get_property $pin direction]
      }
    }
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        fail_item "$file has no $role arc"
      }
    }
    puts [format "read_liberty: %s %s: %s pins, arcs %s, area %.1f um2" $level $corner \
      [join [lmap key [lsort [dict keys $pins]] {format "%s %d" $key [dict get $pins $key]}] ", "] \
      [join [lmap key [lsort [dict keys $roles]] {format "%s %d" [string tolower $key] [dict get $roles $key]}] ", "] \
      [get_property $cell area]]
  }
}

if {$errors > 0} {
  puts "read_liberty: FAIL"
  exit 1
}
puts "read_liberty: PASS"
