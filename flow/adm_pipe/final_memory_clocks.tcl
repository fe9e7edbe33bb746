# Memory clocks of the routed pipe

# The tree step gives each memory a clock buffer of its own, driven from
# the net that drives the nearest leaf buffer (flow/common/cts_post.tcl).
# Once routed, the memories' clock pins came 29 to 42 ps before the pipe's
# earliest register and 60 to 90 ps before most of them: 209.0 to 222.0 ps
# from the clock pin at SS, against 251.4 to 313.0 ps at the registers
# (median 285.2), in a timing session on the sign-off netlist and SPEF of
# release 1.0. The pipe's own sinks then spanned 104 ps, over the 100 ps
# that the whole block may span, and the clock report of the top read
# 153.3 ps across the block.
#
# This round runs after the port ECO, whose clock repair swaps the memory
# buffers to SLVT (flow/common/eco_timing.tcl), so that it measures the
# buffers as they stay. Each memory buffer gets pads behind it, between
# it and its memory, of its own master, until the memory's clock pins come
# within half a pad's delay of the earliest register at the slow corner, on
# the extracted wires. A pad ahead of the buffer would have put a new pin
# on the tree net above it, which then routes again as a whole: on a first
# trial that net took 8.6 ps more to the latest register, and four pads'
# own nets were never given a global route, since they were made before
# the incremental route began. The memories lose that much of the head
# start that covered their 50 ps input hold time: on that pipe the
# ledger's write data had 14.8 ps of hold left at FF, and 43 of the
# reserve bank's 59 inputs less than 40 ps. A hold round at a 10 ps margin
# pads the inputs that now miss it. The new cells alone are legalized and
# their nets routed, as in the top's hold round (flow/adm_top/final_eco.tcl).
source flow/common/clock_edit.tcl
set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]

# The hold round's margin: under the 13.3 ps that the pipe's sign-off read
# at worst before this step, so that the round pads only the memory inputs
# that the pads bring under it, and over the 4 to 6 ps by which hold inside
# a block reads worse in flat timing than alone.
set hold_margin 10.0

adm_eco_extract 6_eco_memories

# The earliest register
set earliest {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set arrival [adm_clock_arrival [get_full_name $pin] $slow]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
if {$earliest eq ""} {
  utl::error FLW 960 "memory clocks: no register on core_clk"
}
puts [format "memory clocks: earliest register %.1f ps at the %s corner" $earliest $slow]

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_memory_[0-9]+$} [$inst getName]]} {
    lappend buffers [list [$inst getName] $inst]
  }
}
if {[llength $buffers] == 0} {
  utl::error FLW 961 "memory clocks: no clkbuf_memory_* buffer in the pipe"
}

# Earliest arrival at the clock pins that a net drives
proc adm_memory_arrival {net corner} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend arrivals [adm_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    }
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Open the round: note every cell, take the fillers out, start the
# incremental global route
set masters {}
set spacers {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers [[$inst getMaster] getName]
  }
}
set spacers [lsort -unique $spacers]
remove_fillers
global_route -start_incremental

# Pad each memory buffer
# A pad takes over the buffer's sinks, and the buffer drives the pad alone.
# A pad goes in while the gap to the register is more than half of what the
# last pad added (20 ps assumed for the first).
set pads 0
foreach entry [lsort -dictionary -index 0 $buffers] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  set net [[$inst findITerm Y] getNet]
  set start [adm_memory_arrival $net $slow]
  set arrival $start
  set step 20.0
  set added 0
  while {$earliest - $arrival > $step / 2.0 && $added < 4} {
    incr added
    incr pads
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_pad_$added]
    set pad_net [odb::dbNet_create $block clknet_memory_[string range $name 14 end]_pad_$added]
    $pad_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $pad_net
      }
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set inst $pad
    set net $pad_net
    set before $arrival
    set arrival [adm_memory_arrival $net $slow]
    set step [expr {$arrival - $before}]
  }
  puts [format "memory clocks: %s from %.1f to %.1f ps with %d pads of %s, %+.1f ps from the earliest register" \
    $name $start $arrival $added $master [expr {$arrival - $earliest}]]
}
global_connect
puts "memory clocks: $pads pads"

# Hold round on the memories' inputs
puts [format "memory clocks: worst hold slack %.1f ps before the hold round" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose

# Legalize the new and resized cells alone, and route their nets
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "memory clocks: [llength $moved] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "memory clocks: [llength $nets] nets routed again"
adm_eco_route $::env(REPORTS_DIR)/6_eco_memory_drc.rpt
filler_placement $spacers
global_connect
check_placement
puts [format "memory clocks: worst hold slack %.1f ps after the round, before extraction" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
