# Flat session of adm_top

# The caller sets check, mode and corner
source tests/flat_timing/libraries.tcl
set errors 0
set label $mode

proc fail_item {message} {
  global check label errors
  incr errors
  puts "$check: ERROR $label: $message"
}

proc finish {} {
  global check errors
  if {$errors > 0} {
    puts "$check: session FAIL"
    exit 1
  }
  puts "$check: session PASS"
  exit 0
}

proc progress {message} {
  global check label
  puts "$check: $label: $message"
}

# Name the inputs
set corners {slow {SS slow SS} fast {FF fast FF}}
lassign [dict get $corners $corner] kit_corner macro_corner spef_corner
set label "$mode $spef_corner"
set folders [dict create \
  adm_top $::env(FLAT_TOP_DIR) \
  adm_pipe $::env(FLAT_PIPE_DIR) \
  adm_pool $::env(FLAT_POOL_DIR)]
set netlists {}
dict for {level folder} $folders {
  lappend netlists $folder/layout/final.v
}
set parasitics [dict create \
  {} [dict get $folders adm_top]/parasitics/$spef_corner.spef \
  u_pipe0 [dict get $folders adm_pipe]/parasitics/$spef_corner.spef \
  u_pipe1 [dict get $folders adm_pipe]/parasitics/$spef_corner.spef \
  u_pipe2 [dict get $folders adm_pipe]/parasitics/$spef_corner.spef \
  u_pipe3 [dict get $folders adm_pipe]/parasitics/$spef_corner.spef \
  u_pool [dict get $folders adm_pool]/parasitics/$spef_corner.spef]
set sdc_file constraints/adm_top.$mode.sdc
set liberty_files [corner_liberty $kit_corner $macro_corner $::env(FLAT_SEQ_DIR)]

# Stop on any missing input
foreach file [concat $liberty_files $netlists [dict values $parasitics] [list $sdc_file]] {
  if {![file exists $file]} {
    fail_item "missing $file"
  }
}
if {$errors > 0} {
  finish
}

# Read the cells and the three netlists
# The partitions' Liberty views are never read, so that every partition is
# linked flat from its own netlist.
# The kit puts timing groups on some output pins, and every read warns of them.
suppress_msg 1212
progress "reading [llength $liberty_files] Liberty files"
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  progress "reading $file"
  read_verilog $file
}
link_design adm_top

# Allow black boxes only for physical cells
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
progress "linked [sta::network_leaf_instance_count] cells, [dict size $boxes] physical cell types without timing"

# Apply a bad case
# A case may change the list of parasitics here, and may define
# after_constraints to change the timed design once the SDC is read.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  progress "applying $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

# Read the parasitics, the pipe's once for each copy
dict for {path file} $parasitics {
  if {$path eq ""} {
    progress "reading $file for adm_top"
    read_spef $file
  } else {
    progress "reading $file for $path"
    read_spef -path $path $file
  }
}

# Count drivers whose loads have no parasitics
# Dummy clock loads, unused memory outputs and unread ports drive nothing,
# so only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set pin [get_pins $name]
  } else {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      lappend unannotated $name
      break
    }
  }
  $iterator finish
}
progress "[llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated] > 0} {
  fail_item "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 2]"
}

# Read the constraints on the built tree
set ::clock_tree_built 1
progress "reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info commands after_constraints] ne ""} {
  progress "applying the case to the constrained design"
  after_constraints
}

# Count register and memory clock pins that no clock reaches
set sinks [all_registers -clock_pins]
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
    lappend unclocked [get_full_name $pin]
  }
}
progress "[llength $sinks] clock sinks, [llength $unclocked] without a clock"
if {[llength $unclocked] > 0} {
  fail_item "[llength $unclocked] clock sinks without a clock, first [lrange $unclocked 0 2]"
}
