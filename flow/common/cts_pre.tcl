# Clock tree preparation of a partition

# Clock wires run on M5 in this tree. The platform's clock estimate of
# 51 ohm/um is an average over layers, and M5 has about 19.
set_wire_rc -clock -layer M5

# Take the memories off the register tree
# The tree builder would give the memories' clock pins a tree of their own,
# balanced apart from the flops' tree. They are hung on the nearest leaf of
# the register tree after the tree is built (flow/common/cts_post.tcl), so
# that a memory and the flops around it share one insertion delay and the
# memory inputs need no hold padding beyond their own hold time.
set ::adm_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "cts: memory [$inst getName] pin [[$iterm getMTerm] getName] is not connected"
    }
    lappend ::adm_memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
    incr found
  }
  if {$found == 0} {
    error "cts: memory [$inst getName] has no clock pin"
  }
}
puts "cts: [llength $::adm_memory_clocks] memory clock pins taken off the tree"
