# adm_top: size the drivers of long wires by their extracted slew

# The placement's repair sized the crossbar's drivers on estimated wires.
# On the extracted wires of the top built for make signoff of 47d4888, the
# BUFx2_ASAP7_75t_L place2820 drove eadj_data[44] from the crossbar beside
# the pool down to u_pipe2 and u_pipe3, about 160 um of wire and 53.1 fF,
# and sign-off read 0.3577 ns of slew at its output at the slow corner
# against 0.32 ns, with 639 ps of setup slack on the path. Three BUFx3 there
# stood at 0.297 to 0.305 ns. New buffers are no cure here: with no rows over
# the pool, the repair's buffers on these wires were legalized away from
# them (see flow/adm_top/final_eco.tcl). A stronger driver in the same place
# is.
#
# adm_slew_size takes each buffer or inverter of the top, outside the clock
# nets, whose worst output slew on the extracted wires exceeds the trigger,
# and gives it the smallest buffer or inverter of the same threshold voltage
# and kind whose output slew is then at most the target, or the strongest
# one if none is. The caller legalizes the resized cells and routes their
# nets again. Other cells over the trigger are reported and left as they are.
# It returns the names of the resized cells.

# The timer's pattern for a cell name: the database escapes the brackets of
# some names already (pool_status\[0\]$_SDFF_PP1_), others not
proc adm_slew_sta_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc adm_slew_size {trigger_ps target_ps} {
  set block [ord::get_db_block]
  set resized {}
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK" || [string match clknet_* [[$output getNet] getName]]} {
      continue
    }
    set pin_name [adm_slew_sta_name [$inst getName]]/[[$output getMTerm] getName]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 980 "eco: no single pin $pin_name in the timer"
    }
    # The worst of every corner and edge, in the SDC's unit (ps)
    set slew [get_property $pin slew_max]
    if {$slew <= $trigger_ps} {
      continue
    }
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] match kind drive fast vt]} {
      lappend left [format "%s (%s) %.1f ps" [$inst getName] [$master getName] $slew]
      continue
    }
    # The candidates, weakest first, that drive more than the cell has now
    set candidates {}
    foreach lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {![regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $name match size strong]} {
        continue
      }
      if {[lsearch -exact [lmap cell $candidates {lindex $cell 1}] $name] >= 0} {
        continue
      }
      if {$size > $drive || ($size == $drive && $strong eq "f" && $fast eq "")} {
        lappend candidates [list [expr {$size + ($strong eq "f" ? 0.5 : 0)}] $name $lib_cell]
      }
    }
    set candidates [lsort -real -index 0 $candidates]
    if {[llength $candidates] == 0} {
      lappend left [format "%s (%s) %.1f ps, no stronger cell" [$inst getName] [$master getName] $slew]
      continue
    }
    set chosen {}
    foreach candidate $candidates {
      replace_cell [get_cells [adm_slew_sta_name [$inst getName]]] [lindex $candidate 2]
      set now [get_property [get_pins $pin_name] slew_max]
      set chosen [lindex $candidate 1]
      if {$now <= $target_ps} {
        break
      }
    }
    lappend resized [$inst getName]
    puts [format "eco: slew %s %s %.1f ps, now %s %.1f ps" [$inst getName] [$master getName] $slew $chosen $now]
  }
  puts [format "eco: %d drivers over %.0f ps of slew sized, %d left: %s" [llength $resized] $trigger_ps \
    [llength $left] [expr {[llength $left] ? [join $left {, }] : "none"}]]
  return $resized
}
