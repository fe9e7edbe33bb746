# Pin gaps of the predictor banks, closed for the ECO's detailed route

# A fakeregfile's M4 obstruction stops 0.076 um short of its pin column, and
# M4 needs 0.083 um of length at the minimum width (AREA 0.002). The router
# used that gap for the M4 of the pins' connections and ran them into the
# obstruction: each routed pipe ended with one or two M4 shorts there, all at
# predictor bank 0 (runs/pipe_closure.rst). flow/adm_pipe/final_eco.tcl
# sources this file before the ECO, whose detailed route takes up the nets
# of those violations again: the gap is blocked on M4 up to 0.048 um from
# the pins, too narrow for a wire, so that each connection leaves its pin
# eastwards. The blockages are removed once the route is done; no shape is
# drawn for them.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set margin [ord::microns_to_dbu 0.048]
set ::adm_pin_gap_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "eco: [$inst getName] stands at [$inst getOrient], and only R0 and MY are handled"
  }
  set area [$inst getBBox]
  set width [$master getWidth]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  # The pin column and the obstruction's edge facing it, in the block
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_low [expr {$pin_low eq {} ? [$box xMin] : min($pin_low, [$box xMin])}]
    set pin_high [expr {$pin_high eq {} ? [$box xMax] : max($pin_high, [$box xMax])}]
  }
  set obs_low {}
  set obs_high {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m4} {
      continue
    }
    if {$mirrored} {
      set low [expr {[$area xMin] + $width - [$box xMax]}]
      set high [expr {[$area xMin] + $width - [$box xMin]}]
    } else {
      set low [expr {[$area xMin] + [$box xMin]}]
      set high [expr {[$area xMin] + [$box xMax]}]
    }
    set obs_low [expr {$obs_low eq {} ? $low : min($obs_low, $low)}]
    set obs_high [expr {$obs_high eq {} ? $high : max($obs_high, $high)}]
  }
  if {$pin_low eq {} || $obs_low eq {}} {
    error "eco: [$inst getName] has no signal pin or no M4 obstruction"
  }
  if {$pin_low >= $obs_high} {
    set gap [list $obs_high [expr {$pin_low - $margin}]]
  } elseif {$pin_high <= $obs_low} {
    set gap [list [expr {$pin_high + $margin}] $obs_low]
  } else {
    error "eco: the pins of [$inst getName] lie inside its M4 obstruction"
  }
  lassign $gap low high
  if {$high <= $low} {
    continue
  }
  lappend ::adm_pin_gap_blocks [odb::dbObstruction_create $block $m4 $low [$area yMin] $high [$area yMax]]
  puts [format "eco: M4 of %s blocked from %.3f to %.3f um, beside its pins at %.3f to %.3f um" \
    [$inst getName] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
    [ord::dbu_to_microns $pin_low] [ord::dbu_to_microns $pin_high]]
}
if {[llength $::adm_pin_gap_blocks] == 0} {
  error "eco: no pin gap found to block"
}
