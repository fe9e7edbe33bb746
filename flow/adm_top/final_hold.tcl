# adm_top routed database changes: tap match and hold round

# Runs on the port ECO's database (flow/adm_top/final_eco.tcl) in a session
# of its own, so that its detailed route is the router's first call in the
# session, and writes 6_1_fill.odb again. The round works on the extracted
# wires: on the first routed top the crossbar registers missed hold by up to
# 24 ps at the slow corner once extracted, while the global route's repair
# had met it. The extraction is the final report's, which gave the same
# figures as sign-off (runs/top_route.rst). Slew is not repaired here: with
# no rows over the pool, the buffers that repair_design put on the
# crossbar's long wires were legalized away from them, and the worst slew
# rose from 0.57 to 1.02 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/common/eco_route.tcl
source flow/adm_top/eco_views.tcl
source flow/adm_top/eco_scan_enables.tcl
source flow/adm_top/final_margin.tcl
set block [ord::get_db_block]

# Extraction, clock arrivals and clock pads (flow/common/clock_edit.tcl)
source flow/common/clock_edit.tcl

# The pipes' latest and the pool's tap arrival at each corner
proc adm_top_taps {} {
  set gaps {}
  foreach corner $::env(CORNERS) {
    set pipes [lmap name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {adm_clock_arrival $name/core_clk $corner}]
    set pool [adm_clock_arrival u_pool/core_clk $corner]
    puts [format "eco: %s taps: pipes %s, pool %.1f ps, pool %.1f ps ahead of the latest pipe" $corner \
      [join [lmap value $pipes {format %.1f $value}] {, }] $pool [expr {[tcl::mathfunc::max {*}$pipes] - $pool}]]
    dict set gaps $corner [expr {[tcl::mathfunc::max {*}$pipes] - $pool}]
  }
  return $gaps
}

# Extract the routed wires again for the tap match and the hold round
adm_eco_extract 6_eco
puts [format "eco: %d slew violations, worst hold slack %.1f ps on the extracted wires" \
  [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note every cell and its master, so that new and resized cells are found
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers [[$inst getMaster] getName]
  }
}
set spacers [lsort -unique $spacers]

# Size the port buffers for their wires
# The port ECO puts a BUFx2 at each port that needs one. At scan_in[3] and
# scan_in[5] it stood in front of a 268 um wire from the west edge, whose
# repeaters the placement had set for a port's driving cell: the BUFx2 drove
# 34 fF, its sink's output reached 0.650 ns of slew, and setup missed by
# 60.1 ps at the slow corner on the first top on the rebuilt partitions
# (runs/top_closure.rst). A port buffer whose output net spans more than
# 50 um takes a BUFx12f, which the hold round below legalizes and routes
# again with its nets, since its master has changed.
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
set sized 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > 50} {
    replace_cell [get_cells [$inst getName]] $strong
    incr sized
    puts [format "eco: %s drives %.1f um, now BUFx12f_ASAP7_75t_R" [$inst getName] $span]
  }
}
puts "eco: $sized port buffers sized for their wires"

# Size the drivers of long wires by their extracted slew
# (flow/adm_top/eco_slew.tcl). The trigger stands 15% under sign-off's
# 0.32 ns, and the target at 70% of it, for the reroute and for the loads
# that the hold round below adds. Tried on the top of make signoff of
# 47d4888, with its sign-off extraction at the slow corner, this sized seven
# drivers between 274 and 358 ps to 146 to 190 ps.
source flow/adm_top/eco_slew.tcl
set slew_sized [adm_slew_size 272 224]

# Open the round: fillers out, stand-in views in, incremental global route
remove_fillers
adm_eco_views on
global_route -start_incremental

# Match the pool's tap to the pipes' on the extracted wires
# The tree step matches the taps within 12 ps on placement estimates, and the
# pool's tap has the shortest wire from the centre. On the top of the second
# closure pass the routed pool tap came 19.6 ps (SS) and 19.8 ps (FF) ahead
# of the latest pipe's at their clock pins, and the clock report read a tap
# spread of 31.0 ps at FF against 30 (runs/top_closure.rst). Buffers go in
# ahead of the pool's tap driver, beside it, until the gap at the fast
# corner is under 10 ps. The pool's boundary has room for a later clock: on
# that top, flat timing read at least 422 ps of setup on paths out of the
# pool at SS, 210 ps on paths into it, and 47.7 ps of hold into it at FF.
# The buffers go in once the incremental global route has begun, so that
# their new nets get a global route: in the pipe's memory clock step, four
# pads made before it were left with neither guides nor wires and came out
# open at sign-off. The hold round legalizes and routes them with its own.
set gaps [adm_top_taps]
set fast [lindex $::env(CORNERS) end]
set gap [dict get $gaps $fast]
set tap [$block findInst clktap_pool]
set pads 0
while {$gap > 10.0 && $pads < 3} {
  incr pads
  set pad [adm_clock_pad $tap clkbuf_tap_pool_eco_$pads BUFx2_ASAP7_75t_L clknet_trunk_pool_eco_$pads]
  set delay [expr {[adm_clock_arrival clkbuf_tap_pool_eco_$pads/Y $fast] - [adm_clock_arrival clkbuf_tap_pool_eco_$pads/A $fast]}]
  set gap [expr {$gap - $delay}]
  puts [format "eco: clkbuf_tap_pool_eco_%d ahead of clktap_pool, %.1f ps at the %s corner, gap now about %.1f ps" \
    $pads $delay $fast $gap]
}
global_connect

# Repair hold with the top's margin and 8 ps more
# The finish stage no longer has the flow's margin variables, so the top's
# settings pass the margin under a name of its own. The views hide part of a
# partition's launch: with this round at the top's 10 ps, flat timing read
# -3.5 ps of hold at the slow corner from u_pipe2's xbar_adj_data[7] straight
# into u_crossbar.eadj_data[59], where the top's sign-off read +10.1 ps.
# With 15 ps more, the round added 636 cells, hold buffers came to 11.53%
# of the top's cell area against under 10%, and flat timing read +14.4 ps
# at FF (runs/top_closure.rst). Before that round, 222 endpoints lay under
# 15 ps of slack and 427 under 18 ps, against 648 under 25 ps. With 8 ps
# more, the round's 18 ps stand about 4 ps above the 13.6 ps that the views
# hid on that path.
source flow/adm_top/eco_keepout.tcl
set keepouts [adm_trunk_keepouts 0.54]

# Repair hold and keep the new buffers off the trunk's rows until they are legalized
repair_timing -hold -hold_margin [expr {$::env(ADM_ECO_HOLD_MARGIN) + $::adm_hold_extra}] -max_buffer_percent 20 -verbose

# Legalize the new and resized cells only, and route their nets again
set moved {}
set locked {}
# The partitions carry their global-route views here, and are no new cells.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $moved] new or resized cells"
detailed_placement
adm_trunk_keepouts_remove $keepouts
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $nets] nets routed again"
adm_open_scan_enables
adm_eco_route $::env(REPORTS_DIR)/6_eco_repair_drc.rpt $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
filler_placement $spacers
global_connect
check_placement

puts [format "eco: worst hold slack %.1f ps after the repair, before extraction" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
