# Netlist, SPEF and SDC read-back of one level

source flow/handoff/liberty.tcl
set build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set label "$level $mode"
set errors 0
proc fail_item {message} {
  global errors label
  incr errors
  puts "read_netlist: ERROR $label: $message"
}
proc finish {} {
  global errors label
  if {$errors > 0} {
    puts "read_netlist: $label FAIL"
    exit 1
  }
  puts "read_netlist: $label PASS"
  exit 0
}

# A budget session reads the slow corner only and no wires
set sdc_file $out/$level/$level.$mode.sdc
set budgets [string match budgets.* $mode]
set corners [expr {$budgets ? "slow" : "slow typical fast"}]

# Read the cells of each corner, and the partitions' views under the top
# The kit's files warn of timing groups on output pins (1212) and, with
# several corners, of arcs that one corner's file lacks (1111).
suppress_msg 1212 1111
define_corners {*}$corners
foreach corner $corners {
  set files [kit_liberty $corner]
  if {$level eq "adm_top"} {
    lappend files $out/adm_pipe/adm_pipe_$corner.lib $out/adm_pool/adm_pool_$corner.lib
  } else {
    lappend files {*}[memory_liberty $build $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Link the netlist
set netlist $out/$level/$level.v
if {[catch {read_verilog $netlist; link_design $level} message]} {
  fail_item "$netlist: $message"
  finish
}
set boxes {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $inst ref_name]
  }
}
dict for {name count} $boxes {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    fail_item "$count instances of $name have no Liberty"
  }
}
set blocks {}
foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ fake* || ref_name =~ adm_*"] {
  dict incr blocks [get_property $inst ref_name]
}
puts "read_netlist: $label: $netlist linked, [sta::network_leaf_instance_count] cells, [llength [get_ports *]] ports,\
  blocks [join [lmap name [lsort [dict keys $blocks]] {format "%s %d" $name [dict get $blocks $name]}] ", "]"

# Read the parasitics of each corner
if {!$budgets} {
  foreach corner $corners {
    set file $out/$level/${level}_$corner.spef
    if {[catch {read_spef -corner $corner $file} message]} {
      fail_item "$file: $message"
      continue
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts "read_netlist: $label: SPEF of [join $corners ", "] read, $unannotated drivers without parasitics,\
    $partial partly annotated"
  if {$partial > 0} {
    fail_item "$partial drivers are partly annotated"
  }
}

# Read the constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail_item "$sdc_file: $message"
  finish
}
set_propagated_clock [all_clocks]
puts "read_netlist: $label: $sdc_file read, clocks [join [lmap clock [all_clocks] {get_name $clock}] " "]"

# A budget must reach every port but the clock
if {$budgets} {
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    set lines [lmap line [split $report "\n"] {string trim $line}]
    set names [lsearch -all -inline -not -glob [lrange $lines 1 end] "Warning*"]
    regsub {^Warning: } [string trimright [lindex $lines 0] .] {} heading
    fail_item "$heading, first [join [lrange $names 0 2] " "]"
  } else {
    puts "read_netlist: $label: every port has a budget"
  }
  finish
}

# Time each corner as a sanity check of what was read
# core_clk and ahb_clk have no common period within the search limit, and
# every path between them is bounded by its own set_max_delay, so the
# warning of each timing update (1010) is left out.
suppress_msg 1010
foreach corner $corners {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    if {$path eq ""} {
      fail_item "no $side path at $corner"
      continue
    }
    dict set slack $corner $side [format %.1f [get_property $path slack]]
  }
}
puts "read_netlist: $label: worst setup and hold slack in ps (read-back, not sign-off):\
  [join [lmap corner $corners {format "%s %s / %s" $corner [dict get $slack $corner max] [dict get $slack $corner min]}] ", "]"
finish
