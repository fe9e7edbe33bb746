# adm_top clock tree completion

# Read the SDC again with the tree built
set ::clock_tree_built 1
source $::env(ADM_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Slow-corner clock arrival at a pin, in ps
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {$clock eq "core_clk" && [dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e12}]
    }
  }
  error "cts: no core_clk arrival at $pin"
}

# Mean slow-corner arrival at the registers of a branch, in ps
proc branch_latency {net_name} {
  set sum 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkbuf_* [$sink getName]] || [string match clkbranch_* [$sink getName]]} {
      set output [$sink findITerm Y]
      set result [branch_latency_sum [[$output getNet] getName]]
    } else {
      set result [list [slow_arrival [$sink getName]/[[$iterm getMTerm] getName]] 1]
    }
    set sum [expr {$sum + [lindex $result 0]}]
    incr count [lindex $result 1]
  }
  return [list $sum $count]
}

proc branch_latency_sum {net_name} {
  return [branch_latency $net_name]
}

# Find the partitions' register latency at the top
# Every partition reaches its registers ADM_TREE_LATENCY_PS after its clock
# pin, so the top's registers are padded to the mean tap arrival plus that.
set taps {}
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pool} {
  set arrival [slow_arrival $name/core_clk]
  lappend taps $arrival
  puts [format "cts: tap %s at %.1f ps" $name $arrival]
}
set tap_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
set target [expr {$tap_mean + $::env(ADM_TREE_LATENCY_PS)}]
puts [format "cts: taps %.1f to %.1f ps, registers of the top padded to %.1f ps" \
  [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $target]

# Pad each branch of the top's registers
# Buffers go in ahead of the branch driver, one at a time, until the mean
# arrival at the branch's registers reaches the target.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pads 0
foreach net_name $::adm_branch_nets {
  set region [string range $net_name [string length clknet_branch_] end]
  set driver [$block findInst clkbranch_$region]
  lassign [branch_latency $net_name] sum count
  set latency [expr {$sum / $count}]
  set added 0
  while {$latency < $target - 8.0 && $added < 60} {
    incr pads
    incr added
    set buffer [odb::dbInst_create $block $pad_master clkbuf_branch_pad_$pads]
    set net [odb::dbNet_create $block clknet_branch_pad_$pads]
    $net setSigType CLOCK
    set input [$driver findITerm A]
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$added % 4 == 0 || $latency > $target - 60.0} {
      global_connect
      detailed_placement
      estimate_parasitics -placement
      lassign [branch_latency $net_name] sum count
      set latency [expr {$sum / $count}]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  lassign [branch_latency $net_name] sum count
  set latency [expr {$sum / $count}]
  puts [format "cts: branch %s padded by %d buffers, %d registers at %.1f ps" $region $added $count $latency]
}

# Repair with the tree in place
source $::env(ADM_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
