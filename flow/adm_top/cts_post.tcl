# adm_top clock tree completion

# Read the SDC again with the tree built
set ::clock_tree_built 1
source $::env(ADM_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Slow-corner clock arrival at a pin, in ps
source flow/common/clock_edit.tcl
proc slow_arrival {pin} {
  adm_clock_arrival $pin slow
}

# Sum and count of the slow-corner arrivals at a branch's registers
# The walk goes down through every buffer of the branch's tree, and leaves
# out the tree builder's dummy loads.
proc branch_latency {net_name} {
  set sum 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set output [$sink findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [branch_latency [[$output getNet] getName]] branch_sum branch_count
      set sum [expr {$sum + $branch_sum}]
      incr count $branch_count
    } elseif {[[$sink getMaster] isSequential]} {
      set sum [expr {$sum + [slow_arrival [$sink getName]/[[$iterm getMTerm] getName]]}]
      incr count
    }
  }
  return [list $sum $count]
}

proc settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Match the taps
# The earliest tap gets a buffer ahead of it, one at a time, until the taps
# lie within 12 ps of one another. The pool's tap has a shorter wire from
# the centre than the pipes' taps have.
set taps {clktap_west {u_pipe0 u_pipe2} clktap_east {u_pipe1 u_pipe3} clktap_pool {u_pool}}
proc tap_arrival {partitions} {
  set arrivals {}
  foreach name $partitions {
    lappend arrivals [slow_arrival $name/core_clk]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}
set pads 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  dict for {tap partitions} $taps {
    dict set arrivals $tap [tap_arrival $partitions]
  }
  puts "cts: taps [join [lmap {tap arrival} $arrivals {format "%s %.1f" $tap $arrival}] {, }] ps"
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set earliest [lindex $order 0]
  if {[lindex $order end] - [lindex $order 1] < 12.0} {
    break
  }
  incr pads
  adm_clock_pad [$block findInst $earliest] clkbuf_tap_pad_$pads BUFx2_ASAP7_75t_L clknet_trunk_pad_$pads
  settle
}

# Find the partitions' register latency at the top
# Every partition reaches its registers ADM_TREE_LATENCY_PS after its clock
# pin, so the top's registers are padded to the latest tap plus that.
set taps {}
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pool} {
  set arrival [slow_arrival $name/core_clk]
  lappend taps $arrival
  puts [format "cts: tap %s at %.1f ps" $name $arrival]
}
set tap_latest [tcl::mathfunc::max {*}$taps]
set target [expr {$tap_latest + $::env(ADM_TREE_LATENCY_PS)}]
puts [format "cts: taps %.1f to %.1f ps, registers of the top padded to %.1f ps" \
  [tcl::mathfunc::min {*}$taps] $tap_latest $target]

# Pad each branch of the top's registers
# Buffers go in ahead of the branch driver until the mean arrival at the
# branch's registers reaches the target.
foreach net_name $::adm_branch_nets {
  set region [string range $net_name [string length clknet_branch_] end]
  set driver [$block findInst clkbranch_$region]
  lassign [branch_latency $net_name] sum count
  set latency [expr {$sum / $count}]
  set added 0
  while {$latency < $target - 8.0 && $added < 60} {
    incr pads
    incr added
    adm_clock_pad $driver clkbuf_branch_pad_$pads BUFx2_ASAP7_75t_R clkbuf_branch_pad_${pads}_net
    if {$added % 4 == 0 || $latency > $target - 60.0} {
      settle
      lassign [branch_latency $net_name] sum count
      set latency [expr {$sum / $count}]
    }
  }
  settle
  lassign [branch_latency $net_name] sum count
  set latency [expr {$sum / $count}]
  puts [format "cts: branch %s padded by %d buffers, %d registers at %.1f ps" $region $added $count $latency]
}

# Trim the branches against the partitions' views
# The pads above bring each branch to a nominal latency; the views carry the
# partitions' own routed latency in their arcs, and the trim takes out the
# pads that only cost hold at the flow's hold margin
# (flow/adm_top/branch_trim.tcl). The SDC is read again first, so that the
# port budgets count from the padded tree.
source $::env(ADM_SDC)
estimate_parasitics -placement
source flow/adm_top/branch_trim.tcl
adm_branch_trim $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}
foreach net_name $::adm_branch_nets {
  set region [string range $net_name [string length clknet_branch_] end]
  lassign [branch_latency $net_name] sum count
  puts [format "cts: branch %s registers at %.1f ps after the trim" $region [expr {$sum / $count}]]
}

# Repair with the tree in place
# The top's input registers capture ports whose budgets count from the mean
# arrival, and the 5% derates on about 700 ps of tree cost each such path
# about 70 ps of hold at the slow corner. That takes more buffers than the
# stock fifth of the top's cells.
# The platform bars every *xp* cell, the kit's delay cells HB1xp67 to
# HB4xp67 with them. With BUFx2 alone, hold repair took 1,462 buffers,
# 15.8% of the top's own cell area. The delay cells are freed here for that
# repair.
source $::env(ADM_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
