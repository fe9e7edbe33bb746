# adm_top clock trunk

source flow/adm_top/plan.tcl

set block [ord::get_db_block]
set plan [top_plan]

# Estimate clock wires on the trunk's layers
# Every clock net above the registers routes on M6 and M7
# (MIN_CLK_ROUTING_LAYER), horizontal wires on M6 and vertical ones on M7.
set_wire_rc -clock -layers {M6 M7}

# Place a clock buffer of the trunk on the row at a point
# The buffer is fixed where the plan puts it, and the detailed placer moves
# the cells that it overlaps.
proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]

    # Step east past any tap or trunk buffer that the spot overlaps
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isFixed] || [[$other getMaster] isBlock]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
            && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
          set x [expr {[$box xMin] + ([$other_box xMax] - [$box xMin] + $site - 1) / $site * $site}]
          set moved 1
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set ::adm_trunk_buffers [linsert $::adm_trunk_buffers end $name]
    return $inst
  }
  error "cts: no row under $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Drive a new net from a buffer's output
proc trunk_net {driver name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Find the clock pin of a partition copy
proc clock_pin {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm core_clk]
  set box [$iterm getBBox]
  return [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort the top's own core registers by region
# The registers stand in four regions: the west and east bands and the
# areas north and south of the pool.
set clock_net [$block findNet core_clk]
set regions {west {} east {} north {} south {}}
dict with plan {
  set middle_height [expr {$height / 2}]
  set east_edge [expr {$width - $pipe_width}]
  set west_edge $pipe_width
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
  if {$x < $west_edge} {
    dict lappend regions west $iterm
  } elseif {$x >= $east_edge} {
    dict lappend regions east $iterm
  } elseif {$y >= $middle_height} {
    dict lappend regions north $iterm
  } else {
    dict lappend regions south $iterm
  }
}

# Find the points of the trunk
# The pipes' clock pins face the channels beside the pool, two on each side
# of it, so a tap driver stands in the band between each pair. The centre
# of the tree stands north of the pool, on the die's centre line, with the
# pool's tap beside it. Both tap drivers are the same distance from it.
set ::adm_trunk_buffers {}
lassign [clock_pin u_pipe0] pipe0 west_x north_y
lassign [clock_pin u_pipe2] pipe2 - south_y
lassign [clock_pin u_pipe1] pipe1 east_x -
lassign [clock_pin u_pipe3] pipe3 - -
lassign [clock_pin u_pool] pool pool_pin_x pool_pin_y
set middle_y [expr {($north_y + $south_y) / 2}]
set centre_x [expr {[dict get $plan width] / 2}]
dict with plan {
  set above_pool [expr {$pool_y + $pool_height + 1.62 + 4.32 + 1.62}]
  set band_low [expr {$strip + $pipe_height}]
}
set entry [[$block findBTerm core_clk] getBBox]
set entry_y [ord::dbu_to_microns [expr {([$entry yMin] + [$entry yMax]) / 2}]]

# Keep the root on the band's rows
# The pin placer may put the clock port anywhere on the band's stretch of
# the west edge, up to the partitions' halos, where no row runs; the root
# stands at the port's height, held two rows inside the band.
set band_high [expr {$band_low + [dict get $plan band]}]
set entry_y [expr {min(max($entry_y, $band_low + 1.62), $band_high - 1.62)}]


# Build the trunk from the west entry to the centre
# The trunk runs along the west band and up the west channel to the centre.
set root [trunk_buffer clktrunk_root BUFx12f_ASAP7_75t_L 3.0 $entry_y]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk_1 [trunk_buffer clktrunk_1 BUFx12f_ASAP7_75t_L [expr {$west_x / 2}] [expr {$middle_y - 2.16}]]
[$trunk_1 findITerm A] connect [trunk_net $root clknet_trunk_root]
set trunk_2 [trunk_buffer clktrunk_2 BUFx12f_ASAP7_75t_L [expr {$west_x - 9.0}] $middle_y]
[$trunk_2 findITerm A] connect [trunk_net $trunk_1 clknet_trunk_1]
set centre [trunk_buffer clktrunk_centre BUFx24_ASAP7_75t_L $centre_x $above_pool]
set trunk_2_net [trunk_net $trunk_2 clknet_trunk_2]
[$centre findITerm A] connect $trunk_2_net
set centre_net [trunk_net $centre clknet_trunk_centre]

# Split the top's registers off before the centre
# The centre drives the three taps alone, so that no branch of the top's
# registers pulls its net out of balance.
set registers [trunk_buffer clktrunk_registers BUFx24_ASAP7_75t_L [expr {$centre_x - 6.0}] $above_pool]
[$registers findITerm A] connect $trunk_2_net
set registers_net [trunk_net $registers clknet_trunk_registers]

# Build the taps, a pair of pipes on each side and the pool
set west_tap [trunk_buffer clktap_west BUFx12f_ASAP7_75t_L [expr {$west_x - 3.0}] $middle_y]
set east_tap [trunk_buffer clktap_east BUFx12f_ASAP7_75t_L [expr {$east_x + 3.0}] $middle_y]
set pool_tap [trunk_buffer clktap_pool BUFx12f_ASAP7_75t_L $pool_pin_x $above_pool]
foreach tap [list $west_tap $east_tap $pool_tap] {
  [$tap findITerm A] connect $centre_net
}
set west_net [trunk_net $west_tap clknet_tap_west]
$pipe0 connect $west_net
$pipe2 connect $west_net
set east_net [trunk_net $east_tap clknet_tap_east]
$pipe1 connect $east_net
$pipe3 connect $east_net
$pool connect [trunk_net $pool_tap clknet_tap_pool]

# Hang each region's registers on a branch of their own
# The branch driver stands at the middle of its registers. Each branch gets
# its own tree below it and is padded after the tree to the partitions'
# register latency (flow/adm_top/cts_post.tcl).
set branch_nets {}
dict for {name iterms} $regions {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {int($sum_x / [llength $iterms])}]]
  set y [ord::dbu_to_microns [expr {int($sum_y / [llength $iterms])}]]
  foreach other $::adm_trunk_buffers {
    lassign [lmap value [[$block findInst $other] getLocation] {ord::dbu_to_microns $value}] other_x other_y
    if {abs($other_x - $x) < 3.0 && abs($other_y - $y) < 1.0} {
      set x [expr {$x + 4.0}]
    }
  }
  set branch [trunk_buffer clkbranch_$name BUFx4_ASAP7_75t_L $x $y]
  [$branch findITerm A] connect $registers_net
  set net [trunk_net $branch clknet_branch_$name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  puts "cts: [llength $iterms] core registers on clknet_branch_$name"
}
set ::adm_branch_nets $branch_nets

# Report the trunk
foreach name $::adm_trunk_buffers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "cts: %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Build trees only below the branches and in the AHB domain
# The trunk and the taps are complete, so the tree builder is given only the
# branch nets. Left out, they would get their own trees, and the trunk would
# be buffered again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $branch_nets ahb_clk]]
