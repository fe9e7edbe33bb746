# LEF read-back

set out $::env(HANDOFF_OUT)
set errors 0
proc fail_item {message} {
  global errors
  incr errors
  puts "read_lef: ERROR $message"
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Read the kit's layers, then each level's abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
foreach level {adm_pipe adm_pool adm_top} {
  set file $out/$level/$level.lef
  if {[catch {read_lef $file} message]} {
    fail_item "$file: $message"
    continue
  }
  set master [$db findMaster $level]
  if {$master eq "NULL"} {
    fail_item "$file has no macro $level"
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]

  # Count the pins by use and direction
  set counts {}
  set supply {}
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    dict incr counts "$use [string tolower [$mterm getIoType]]"
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {$shapes == 0} {
      fail_item "$level pin [$mterm getName] has no shape"
    }
    if {$use in {POWER GROUND}} {
      lappend supply "[$mterm getName] on [join [lsort -dictionary [dict keys $layers]] /] ($shapes shapes)"
    }
  }
  if {[llength $supply] != 2} {
    fail_item "$level has [llength $supply] supply pins, expected VDD and VSS"
  }

  # Find the obstructed layers and the open stretches of M6
  set obstructed {}
  set m6 {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstructed $layer 1
    if {$layer eq "M6"} {
      lappend m6 [list [$box yMin] [$box yMax]]
    }
  }
  set open {}
  set y 0
  foreach span [lsort -integer -index 0 $m6] {
    lassign $span low high
    if {$low > $y} {
      lappend open "[microns $y]-[microns $low]"
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < $height && [llength $m6] > 0} {
    lappend open "[microns $y]-[microns $height]"
  }

  puts "read_lef: $level: [microns $width] x [microns $height] um, pins [join [lmap key [lsort [dict keys $counts]] {format "%s %d" [string tolower $key] [dict get $counts $key]}] ", "]"
  puts "read_lef: $level: supply [join $supply ", "]"
  puts "read_lef: $level: obstructions on [join [lsort -dictionary [dict keys $obstructed]] " "]"
  if {$level ne "adm_top"} {
    if {[llength $open] == 0} {
      fail_item "$level leaves no M6 corridor open"
    }
    puts "read_lef: $level: M6 open at y [join $open ", "] um"
  }
}

if {$errors > 0} {
  puts "read_lef: FAIL"
  exit 1
}
puts "read_lef: PASS"
