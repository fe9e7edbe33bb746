# Clock report of adm_top across the hierarchy

set check clock_report
set mode func
set corner $::env(FLAT_CORNER)
source tests/flat_timing/load.tcl

set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pool}
set summary [open $::env(FLAT_SUMMARY) w]

# Latency of a pin
# Each arrival is taken midway between early and late, which takes out the
# 5% derates of the SDC and leaves the nominal latency.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc check_limit {name figure limit detail} {
  set text [format "%s %.1f ps%s, limit %.0f ps" $name $figure $detail $limit]
  if {$figure > $limit} {
    fail_item $text
  } else {
    progress "$text, PASS"
  }
}

proc record {part sinks tap values} {
  global summary spef_corner
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set tap_text [expr {$tap eq "" ? "-" : [format %.1f $tap]}]
  puts $summary [join [list $spef_corner $part $sinks $tap_text [format %.1f [tcl::mathfunc::max {*}$values]] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean]] \t]
  progress [format "%s: %d sinks, tap %s, max %.1f, min %.1f, mean %.1f ps" $part $sinks $tap_text \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $mean]
}

# Collect the core_clk sinks with their insertion from the pin
set source [latency [sta::get_port_pin [get_ports core_clk]]]
set insertion {}
set memories 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set insertion [get_full_name $pin] [expr {[latency $pin] - $source}]
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    incr memories
  }
}
progress "core_clk reaches [dict size $insertion] clock pins, $memories of them on memories"
if {[dict size $insertion] == 0} {
  fail_item "core_clk reaches no register"
  finish
}

# Find the arrival at each partition's clock pin
# The timer keeps no arrival on a hierarchical pin, so the earliest cell
# input behind the pin stands for it.
set taps {}
foreach part $partitions {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $part/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend arrivals [expr {[latency $pin] - $source}]
    }
  }
  if {[llength $arrivals] == 0} {
    fail_item "nothing behind $part/core_clk"
    continue
  }
  dict set taps $part [tcl::mathfunc::min {*}$arrivals]
}

# Split the sinks by partition
set values {all {} adm_top {}}
foreach part $partitions {
  dict set values $part {}
}
dict for {name time} $insertion {
  dict lappend values all $time
  set owner adm_top
  foreach part $partitions {
    if {[string match $part/* $name]} {
      set owner $part
    }
  }
  dict lappend values $owner $time
}

# Report each part and hold the partitions' own trees to their limit
record all [llength [dict get $values all]] "" [dict get $values all]
if {[llength [dict get $values adm_top]] > 0} {
  record adm_top [llength [dict get $values adm_top]] "" [dict get $values adm_top]
}
foreach part [dict keys $taps] {
  set tap [dict get $taps $part]
  set own [lmap time [dict get $values $part] {expr {$time - $tap}}]
  if {[llength $own] == 0} {
    fail_item "no sinks in $part"
    continue
  }
  record $part [llength $own] $tap $own
  check_limit "$part tap to sink" [tcl::mathfunc::max {*}$own] 350 ""
}

# Pin to tap against its budget
# The budget is a share of the pin-to-sink limit, so a tap above it is
# reported and the total is what fails.
foreach part [dict keys $taps] {
  set tap [dict get $taps $part]
  progress [format "%s pin to tap %.1f ps, budget 245 ps, %+.1f ps" $part $tap [expr {$tap - 245}]]
}

# Tap spread
if {[dict size $taps] > 1} {
  set order [lsort -real -stride 2 -index 1 $taps]
  set spread [expr {[lindex $order end] - [lindex $order 1]}]
  check_limit "tap spread" $spread 30 " ([lindex $order 0] to [lindex $order end-1])"
}

# Pin to sink and skew across the block
set all [dict get $values all]
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
check_limit "pin to sink" $latest 595 [format " (%+.1f ps)" [expr {$latest - 595}]]
check_limit "skew across the block" [expr {$latest - $earliest}] 100 ""

# Report the ahb_clk tree
set source [latency [sta::get_port_pin [get_ports ahb_clk]]]
set ahb [lmap pin [all_registers -clock ahb_clk -clock_pins] {expr {[latency $pin] - $source}}]
if {[llength $ahb] == 0} {
  fail_item "ahb_clk reaches no register"
} else {
  record ahb_clk [llength $ahb] "" $ahb
  progress [format "ahb_clk skew %.1f ps" [expr {[tcl::mathfunc::max {*}$ahb] - [tcl::mathfunc::min {*}$ahb]}]]
}

close $summary
finish
