# adm_top partition views for the routed database changes

# The global router gives a block's M7 no capacity wherever the block has an
# M6 obstruction, so the main global route runs on partition views without
# their M6 obstruction and blocks those areas at the top instead
# (flow/adm_top/fastroute.tcl). The ECO's incremental global routes need the
# same, or every net that they route again across a partition runs on M2 and
# M3 through the channels. On the top of the second closure pass, the port
# ECO's new net from scan_in[3]'s port buffer, which the detailed route had
# on M7 (95.6 um) before the ECO, came back on M2 (264 um) and M3 (98 um)
# along the west edge: 0.537 ns of slew at its sink at the slow corner and
# -2.4 ps of setup (runs/top_closure.rst).
#
# The views without the M6 obstruction are in the database since the global
# route stage, which wrote their LEF and Liberty to the results folder.
# adm_eco_views on swaps them in and blocks M6 at the top, before an
# incremental global route starts; adm_eco_views off puts the partitions'
# own views back and takes the blockages out once it has ended, so that the
# detailed router sees the partitions as they are.

set ::adm_eco_view_masters {}
foreach name {adm_pipe adm_pool} {
  set view [[ord::get_db] findMaster ${name}_grt]
  if {$view eq "NULL"} {
    utl::error FLW 950 "eco: no master ${name}_grt in the database"
  }
  foreach corner $::env(CORNERS) {
    set file $::env(RESULTS_DIR)/${name}_grt_$corner.lib
    if {![file exists $file]} {
      utl::error FLW 951 "eco: no $file"
    }
    read_liberty -corner $corner $file
  }
  lappend ::adm_eco_view_masters [[ord::get_db] findMaster $name] $view
}
set ::adm_eco_view_state off
set ::adm_eco_view_blocks {}

# Blockages that a step makes for its global route alone; they go with the
# stand-in views, as do its layers (adm_eco_layers below)
set ::adm_eco_grt_blocks {}

proc adm_eco_views {state} {
  global adm_eco_view_masters adm_eco_view_state adm_eco_view_blocks
  if {$state eq $adm_eco_view_state} {
    return
  }
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set swaps 0
  foreach {own view} $adm_eco_view_masters {
    if {$state eq "on"} {
      set from $own
      set to $view
    } else {
      set from $view
      set to $own
    }
    set rects {}
    foreach box [$own getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        lappend rects [list [$box yMin] [$box yMax]]
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $from} {
        continue
      }
      if {$state eq "on"} {
        set area [$inst getBBox]
        set flip [expr {[$inst getOrient] in {MX R180}}]
        foreach rect $rects {
          lassign $rect low high
          if {$flip} {
            lassign [list [expr {[$own getHeight] - $high}] [expr {[$own getHeight] - $low}]] low high
          }
          lappend adm_eco_view_blocks [odb::dbObstruction_create $block $m6 \
            [$area xMin] [expr {[$area yMin] + $low}] [$area xMax] [expr {[$area yMin] + $high}]]
        }
      }
      if {![$inst swapMaster $to]} {
        utl::error FLW 952 "eco: [$inst getName] does not take [$to getName]"
      }
      incr swaps
    }
  }
  if {$state eq "off"} {
    foreach blockage [concat $adm_eco_view_blocks $::adm_eco_grt_blocks] {
      odb::dbObstruction_destroy $blockage
    }
    set adm_eco_view_blocks {}
    set ::adm_eco_grt_blocks {}
    adm_eco_layers
  }
  set adm_eco_view_state $state
  puts "eco: partition views for global routing $state, $swaps copies swapped,\
    [llength $adm_eco_view_blocks] M6 blockages at the top"
}

# Route clock nets on the clock layers, as the main global route does
# (flow/adm_top/fastroute.tcl); a session reads no such setting from the
# database. A step may narrow the layers for its global route alone
# (flow/adm_top/final_clock.tcl), and the detailed router takes its bottom
# and top layers from the same setting, so the views' end sets them again.
proc adm_eco_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
adm_eco_layers
