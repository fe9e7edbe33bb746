# Memory supply landings

# Widen the M4 landings of the vias onto the memories' supply pins
# The memories' M4 supply pins are 0.096 um high, an even multiple of the M4
# width step that rule M4.W.3 forbids, and pdngen draws each via's M4 at the
# pin's height. An M4 patch 0.120 um high over each landing makes the drawn
# shape legal. It stays inside the memory, whose obstruction keeps signal
# wires off M4 there.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set half_height [expr {[ord::microns_to_dbu 0.120] / 2}]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
    lappend memories [$inst getBBox]
  }
}

set patches 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    set landings {}
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach area $memories {
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
          lappend landings [list [$box xMin] [$box xMax] $y]
          break
        }
      }
    }
    foreach landing $landings {
      lassign $landing x_min x_max y
      odb::dbSBox_create $wire $m4 $x_min [expr {$y - $half_height}] $x_max [expr {$y + $half_height}] STRIPE
      incr patches
    }
  }
}
puts "pdn: $patches memory supply landings widened to 0.120 um on M4"
if {$patches == 0 && [llength $memories] > 0} {
  error "pdn: no via lands on a memory supply pin"
}

# Report how far each memory's signal pins stand from the M5 supply stripes
# A stripe over a pin column leaves those pins no via up to M5.
set m5 [[ord::get_db_tech] findLayer M5]
set stripes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend stripes $box
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
  }
  set area [$inst getBBox]
  set nearest {}
  foreach box $stripes {
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    set distance [expr {max([$box xMin] - $high, $low - [$box xMax])}]
    set nearest [expr {$nearest eq {} ? $distance : min($nearest, $distance)}]
  }
  if {$nearest eq {}} {
    puts "pdn: [$inst getName] pins at x [format %.3f [ord::dbu_to_microns $low]] um, no M5 stripe beside its pins"
  } elseif {$nearest < 0} {
    puts "pdn: [$inst getName] pins at x [format %.3f [ord::dbu_to_microns $low]] um lie under an M5 stripe"
  } else {
    puts "pdn: [$inst getName] pins at x [format %.3f [ord::dbu_to_microns $low]] um, nearest M5 stripe [format %.3f [ord::dbu_to_microns $nearest]] um away"
  }
}
