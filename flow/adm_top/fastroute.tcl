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
set block [ord::get_db_block]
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
