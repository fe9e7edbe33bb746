# Trimming of the top's register branches

# The tree step pads each branch of the top's registers to the latest tap
# plus the partitions' nominal tree latency (ADM_TREE_LATENCY_PS). The
# pipes' routed trees are shorter than that: the clock report of the second
# closure pass read their registers 246.6 ps after the first cell behind
# their clock pin on average at SS, the pool's 294.1 ps, and the top's own
# registers 486 to 529 ps from the clock pin, against the pipes' 385 to
# 489 (runs/top_closure.rst). The crossbar's registers then capture the
# pipes' outputs late: of the 933 hold buffers of that top, 780 fed the
# top's core_clk registers (268 on the south branch, 211 north, 172 east,
# 129 west), and the top's hold buffers came to 13.71% of its cell area.
#
# adm_branch_trim takes the pads out of each branch one at a time, nearest
# the branch driver first, while the hold shortfall falls by more than 2%,
# no more endpoints come within 20 ps of setup, and the branch's registers
# stay on average within 29.4 ps of the mean of all the top's registers at
# every corner; the first pad of each branch stays. Sign-off holds the
# registers on port paths within 5% of the period (58.8 ps) of that mean,
# and the trim keeps half of that for the spread inside a branch: a first
# trim without that bound took the east branch, whose registers capture
# the credit and departure ports, 94 ps ahead of the others. The hold shortfall is the total negative hold slack with the
# given margin added to core_clk's hold uncertainty, over every corner of
# the session. The settle argument is a command that brings the parasitics
# up to date after each change (empty on extracted wires, where the changed
# nets are a pad's length). It returns the branch drivers that lost pads.

if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks core_clk\]} \
        [set ::adm_sdc_text [read [set channel [open $::env(ADM_SDC)]]]] - ::adm_setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks core_clk\]} $::adm_sdc_text - ::adm_hold_uncertainty]} {
  utl::error FLW 953 "branch trim: no core_clk uncertainty in $::env(ADM_SDC)"
}
close $channel

proc adm_branch_need {margin} {
  set setup $::adm_setup_uncertainty
  set hold $::adm_hold_uncertainty
  set_clock_uncertainty -hold [expr {$hold + $margin}] [get_clocks core_clk]
  set shortfall [expr {-[sta::time_sta_ui [sta::total_negative_slack_cmd min]]}]
  set_clock_uncertainty -hold $hold [get_clocks core_clk]
  set_clock_uncertainty -setup [expr {$setup + 20}] [get_clocks core_clk]
  set near [sta::endpoint_violation_count max]
  set_clock_uncertainty -setup $setup [get_clocks core_clk]
  return [list $shortfall $near]
}

# Clock pins of the registers below a net, through the tree's buffers
proc adm_branch_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[adm_branch_sinks [$output getNet]]
    }
  }
  return $pins
}

# Largest distance, over the corners, of a branch's mean clock arrival from
# the mean of all the top's registers, in ps
proc adm_branch_offset {pins} {
  lassign [::clock_arrival::measure core_clk] name all means
  set sums {}
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {$clock eq "core_clk"} {
        dict for {corner time} $corners {
          dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
      }
    }
  }
  set offset 0.0
  dict for {corner sum} $sums {
    set offset [expr {max($offset, abs($sum / [llength $pins] - [dict get $means $corner]) * 1e12)}]
  }
  return $offset
}

proc adm_branch_trim {margin settle} {
  set block [ord::get_db_block]
  set window [expr {0.5 * 0.05 * [get_property [get_clocks core_clk] period]}]
  lassign [adm_branch_need $margin] shortfall near
  puts [format "branch trim: hold shortfall %.1f ps at a %.0f ps margin, %d endpoints within 20 ps of setup" \
    $shortfall $margin $near]
  set trimmed {}
  foreach region {west east north south} {
    set driver [$block findInst clkbranch_$region]
    if {$driver eq "NULL"} {
      utl::error FLW 954 "branch trim: no clkbranch_$region"
    }
    set removed 0
    set sinks [adm_branch_sinks [[$driver findITerm Y] getNet]]
    while {1} {
      set input [$driver findITerm A]
      set own [$input getNet]
      set pad [[$own getFirstOutput] getInst]
      set feed [[$pad findITerm A] getNet]
      set feeder [[$feed getFirstOutput] getInst]
      if {![string match clkbuf_branch_pad_* [$pad getName]] || ![string match clkbuf_branch_pad_* [$feeder getName]]} {
        break
      }
      set pad_name [$pad getName]
      $input disconnect
      $input connect $feed
      {*}$settle
      lassign [adm_branch_need $margin] trial_shortfall trial_near
      set offset [adm_branch_offset $sinks]
      if {$trial_shortfall >= 0.98 * $shortfall || $trial_near > $near || $offset > $window} {
        $input disconnect
        $input connect $own
        {*}$settle
        puts [format "branch trim: %s keeps %s (without it: hold shortfall %.1f ps, %d endpoints near setup, %.1f ps from the mean)" \
          $region $pad_name $trial_shortfall $trial_near $offset]
        break
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $own
      incr removed
      set shortfall $trial_shortfall
      set near $trial_near
      puts [format "branch trim: %s without %s, hold shortfall %.1f ps, %.1f ps from the mean" $region $pad_name $shortfall $offset]
    }
    if {$removed > 0} {
      lappend trimmed $driver
    }
    puts [format "branch trim: %s gave up %d pads, %d registers %.1f ps from the mean" $region $removed \
      [llength $sinks] [adm_branch_offset $sinks]]
  }
  return $trimmed
}
