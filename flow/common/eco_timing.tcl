# Flavour swaps on the routed level

# A cell and its SLVT twin share a footprint and pins, so a swap changes no
# placement and no wire. The swaps are judged on the extracted wires, where
# the global route's estimates left the pipe 7.9 ps short of setup at four
# endpoints and 3 ps over the clock slew limit at one leaf.

# Faster twin of a master, or nothing
proc adm_slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master match stem flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return ${stem}SL
}

# Extract the routed wires and time every corner with them
set spef $::env(RESULTS_DIR)/6_eco_timing.spef
set ::env(ADM_EXTRACT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ADM_EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit flow/common/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Repair the slew limits on the extracted wires, where the level asks
# The global route's repair holds slews 10% under the limit on estimated
# wires. On the rebuilt pipe of the previous flow, 18 pins then read up to
# 0.3283 ns at the fast corner against 0.32 ns once routed. repair_design
# sizes or buffers their drivers on the extracted wires; the port ECO below
# legalizes the new and resized cells and routes their nets again. Both test
# enables are free here, since sign-off's shift mode has the same limits.
if {[info exists ::env(ADM_ECO_SLEW_MARGIN)]} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  puts "eco: [sta::max_slew_violation_count] slew violations before the repair"
  repair_design -slew_margin $::env(ADM_ECO_SLEW_MARGIN) -cap_margin 0
  set repaired 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend ::adm_eco_resized $inst
      incr repaired
    }
  }
  puts "eco: $repaired new or resized cells, [sta::max_slew_violation_count] slew violations after the repair"
}

# Time the functional mode as sign-off does, with the test enables low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps before the swaps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair the clock leaf buffers whose registers or memories see too slow an edge
# The clock slew limit is 60 ps at the typical corner, where the slew is
# 1.15 times smaller than at the slow corner on the first routed pipe, so a
# leaf is repaired above 66 ps at the slow corner. Its buffer first takes
# its SLVT twin, which keeps the footprint, and then larger SLVT buffers,
# which the port ECO below legalizes and routes again with the new cells.
proc adm_sink_slew {inst} {
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set worst 0.0
  foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set master [[sta::sta_to_db_inst [$sink instance]] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set worst [expr {max($worst, [get_property $sink slew_max_rise], [get_property $sink slew_max_fall])}]
    }
  }
  return $worst
}

set limit $::env(ADM_ECO_CLOCK_SLEW_PS)
set resized_before [llength $::adm_eco_resized]
set leaves 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {![string match clkbuf_* [$db_inst getName]]} {
    continue
  }
  set before [adm_sink_slew $inst]
  if {$before <= $limit} {
    continue
  }
  set master [[$db_inst getMaster] getName]
  set twin [adm_slvt_twin $master]
  if {$twin eq ""} {
    set twin $master
  }
  set ladder [list $twin]
  regexp {^BUFx(\d+)} $master match size
  foreach larger {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
    regexp {^BUFx(\d+)} $larger match larger_size
    if {$larger_size > $size} {
      lappend ladder $larger
    }
  }
  foreach choice $ladder {
    replace_cell $inst [lindex [get_lib_cells */$choice] 0]
    set after [adm_sink_slew $inst]
    if {$after <= $limit} {
      break
    }
  }
  if {[[$db_inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
    lappend ::adm_eco_resized $db_inst
  }
  incr leaves
  puts [format "eco: %s drove %.1f ps at its sinks as %s, now %.1f ps as %s" \
    [$db_inst getName] $before $master $after $choice]
}
puts "eco: $leaves clock buffers repaired, [expr {[llength $::adm_eco_resized] - $resized_before}] of them resized"

# Swap the cells of the paths short of the setup margin
# Flops and clock cells keep their flavour, so that hold and the tree stay
# as they were.
set margin $::env(ADM_ECO_SETUP_MARGIN_PS)
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match clk* [$db_inst getName]]} {
        continue
      }
      set twin [adm_slvt_twin [$master getName]]
      if {$twin ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        incr count
      }
    }
  }
  incr swapped $count
  puts [format "eco: pass %d, %d endpoints under %s ps, %d cells swapped, worst setup slack %.1f ps" \
    $pass [llength $ends] $margin $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells swapped for setup"

# Count the SLVT share, held to 32% of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "eco: SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps after the swaps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
