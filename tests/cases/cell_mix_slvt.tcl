# Every RVT cell swapped to its SLVT twin

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "cell_mix: $swapped cells swapped to SLVT"
