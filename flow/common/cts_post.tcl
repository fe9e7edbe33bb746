# Clock tree completion of a partition

# Trace a clock net back through the tree's buffers to the net that the tree
# was built on
proc adm_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Give each memory a buffer of its own beside the register tree's leaves
# A memory's clock pins load a leaf as much as 80 flops do, so a memory
# hung on a leaf came 50 to 80 ps late. Its buffer is driven from the net
# that drives the nearest leaf buffer, so that it lies at the leaves' depth.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  foreach sink [[$output getNet] getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    if {![string match clkbuf_* [[$sink getInst] getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $inst [$input getNet] $x $y [[adm_tree_root [$output getNet]] getName]]
      break
    }
  }
}
puts "cts: [llength $leaves] leaf buffers in the register trees"

set memories {}
foreach entry $::adm_memory_clocks {
  lassign $entry name pin root
  dict lappend memories [list $name $root] $pin
}
set count 0
dict for {key pins} $memories {
  lassign $key name root
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf leaf_inst parent x y leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # Put the memory back on its net, since no register hangs below it
    set net [$block findNet $root]
    if {$net eq "NULL"} {
      error "cts: no leaf of the $root tree and no net $root for memory $name"
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    puts "cts: $name back on $root"
    continue
  }
  lassign $best leaf_inst parent
  incr count
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkbuf_memory_%d, beside %s, %.1f um away" $name $count \
    [$leaf_inst getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival
# The SDC is read again with the tree built, so that at_mean_arrival gives
# each port budget its reference pin. ORFS has unset SDC_FILE by now, so
# the flow passes the path as ADM_SDC.
set ::clock_tree_built 1
source $::env(ADM_SDC)
estimate_parasitics -placement

# Pad the root to the partitions' common tap-to-sink latency
# Every partition reaches its registers ADM_TREE_LATENCY_PS after its clock
# pin at the slow corner, on average, so that the top's matched taps give
# matched registers. A tree that comes in early gets buffers between its
# clock pin and its root until it reaches that latency.
set target [expr {$::env(ADM_TREE_LATENCY_PS) * 1.0}]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pads 0
set latency [mean_clock_arrival core_clk slow]
puts [format "cts: mean register latency %.1f ps at the slow corner, target %.1f ps" $latency $target]
while {$latency < $target - 8.0 && $pads < 16} {
  incr pads
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_pad_$pads]
  set net [odb::dbNet_create $block clknet_pad_$pads]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set latency [mean_clock_arrival core_clk slow]
  puts [format "cts: %d root buffers, mean register latency %.1f ps" $pads $latency]
}
if {$pads > 0} {
  source $::env(ADM_SDC)
}
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
