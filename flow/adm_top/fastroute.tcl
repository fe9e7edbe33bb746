# adm_top global routing layers

# The floorplan stage set the stock layers, and this hook sets them again
# before global routing.

# Keep most of the tracks on every layer
# The top's wires cross the partitions only on M7 and in the M6 corridors,
# and with the stock quarter of every layer held back, the crossbar's
# north-south wires overflowed M7 over the pool.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give the trunk a free track on each side on M7
# The kit's width table allows 0.032 um and then 0.16 um on M6 and M7, and a
# 0.16 um wire needs vias as wide as itself (V6.M7.AUX.2 in the rule deck),
# which the router does not build, so the trunk keeps the minimum width. M6
# keeps the stock spacing: under every M7 stripe the rails' via stacks leave
# M6 pads 0.27 um apart, and with 0.096 um of spacing there the trunk found
# no M6 track between them and dropped to M4 under each stripe that it
# crossed. The taps keep the stock rule too: the pool's tap shares its
# column with the trunk's way down to the band, and with both spaced the
# trunk ran 7.2 um on M5 there.
set block [ord::get_db_block]
create_ndr -name adm_trunk -width *1 -spacing {M7 0.096}
set ::adm_trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clknet_(trunk|tap)_} [$net getName]]} {
    lappend ::adm_trunk_nets [$net getName]
  }
  if {[regexp {^clknet_trunk_} [$net getName]]} {
    assign_ndr -ndr adm_trunk -net [$net getName]
  }
}
puts "grt: [llength $::adm_trunk_nets] trunk and tap nets, the trunk with adm_trunk"

# Give the global router the M7 above the partitions
# The global router gives a block's M7 no capacity wherever the block has an
# M6 obstruction: on the top's clock tree database its M7 resources were
# 958,855 with the partitions' views as they are and 1,950,937 with their M6
# obstructions left out, while M7 is the top's own layer over every
# partition. The crossbar's north-south wires then ran on M3 through the
# channels, up to 0.57 ns of slew at the slow corner (runs/top_route.rst).
# For global routing only, each partition copy takes a master that is its
# view without the M6 obstruction, and the same M6 areas are blocked at the
# top instead, which blocks M6 alone. flow/adm_top/grt_post.tcl puts the
# views back before the database is written, so detailed routing and every
# later stage see the partitions' own obstructions.
set m6 [[ord::get_db_tech] findLayer M6]
set ::adm_grt_obstructions {}
set ::adm_grt_masters {}
foreach master_name {adm_pipe adm_pool} {
  set master [[ord::get_db] findMaster $master_name]
  set source build/$master_name/results/asap7/$master_name/base/$master_name.lef
  set copy $::env(RESULTS_DIR)/${master_name}_grt.lef
  set input [open $source]
  set text [read $input]
  close $input
  # Drop the M6 layer of the OBS section and rename the macro
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0 || ![regexp -start $obs -indices {\n    LAYER M6 ;\n(      RECT [^\n]*\n)+} $text span]} {
    utl::error FLW 940 "grt: no M6 obstruction in $source"
  }
  set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] ""]
  set text [string map [list "MACRO $master_name\n" "MACRO ${master_name}_grt\n" \
    "FOREIGN $master_name " "FOREIGN ${master_name}_grt " "END $master_name\n" "END ${master_name}_grt\n"] $text]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_lef $copy
  # The timer checks that a swapped master has the same timing arcs, so the
  # stand-in gets the view's Liberty of each corner under its own name.
  foreach corner $::env(CORNERS) {
    set lib_source build/$master_name/results/asap7/$master_name/base/${master_name}_$corner.lib
    set lib_copy $::env(RESULTS_DIR)/${master_name}_grt_$corner.lib
    set input [open $lib_source]
    set lib_text [read $input]
    close $input
    set renamed [regsub -all "\\m${master_name}(_$corner)?\\M" $lib_text "${master_name}_grt\\1"]
    set output [open $lib_copy w]
    puts -nonewline $output $renamed
    close $output
    read_liberty -corner $corner $lib_copy
  }
  set grt_master [[ord::get_db] findMaster ${master_name}_grt]
  if {$grt_master eq "NULL"} {
    utl::error FLW 941 "grt: $copy gave no master ${master_name}_grt"
  }

  # Write the second stand-in, for the taps' route
  # flow/adm_top/grt_post.tcl routes the tap nets again on a master whose
  # clock-to-output arcs are combinational. It is read here, because a
  # library read after the resizer's repair stopped the session (map::at).
  set tap_copy $::env(RESULTS_DIR)/${master_name}_tap.lef
  set output [open $tap_copy w]
  puts -nonewline $output [string map [list ${master_name}_grt ${master_name}_tap] $text]
  close $output
  read_lef $tap_copy
  foreach corner $::env(CORNERS) {
    set input [open $::env(RESULTS_DIR)/${master_name}_grt_$corner.lib]
    set lib_text [read $input]
    close $input
    set lib_copy $::env(RESULTS_DIR)/${master_name}_tap_$corner.lib
    set output [open $lib_copy w]
    puts -nonewline $output [string map [list ${master_name}_grt ${master_name}_tap \
      "timing_type : rising_edge;" "timing_type : combinational;"] $lib_text]
    close $output
    read_liberty -corner $corner $lib_copy
  }
  set rects {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      lappend rects [list [$box yMin] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set area [$inst getBBox]
    set flip [expr {[$inst getOrient] in {MX R180}}]
    foreach rect $rects {
      lassign $rect low high
      if {$flip} {
        lassign [list [expr {[$master getHeight] - $high}] [expr {[$master getHeight] - $low}]] low high
      }
      lappend ::adm_grt_obstructions [odb::dbObstruction_create $block $m6 \
        [$area xMin] [expr {[$area yMin] + $low}] [$area xMax] [expr {[$area yMin] + $high}]]
    }
    if {![$inst swapMaster $grt_master]} {
      utl::error FLW 942 "grt: [$inst getName] does not take ${master_name}_grt"
    }
    lappend ::adm_grt_masters [list $inst $master]
  }
}
puts "grt: [llength $::adm_grt_masters] partitions on views without M6 obstructions,\
  [llength $::adm_grt_obstructions] M6 blockages at the top"
