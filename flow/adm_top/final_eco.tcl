# adm_top routed database changes: branch trim and port ECO

# The register branches' trim and the port ECO of every level run here, on
# the routed database, and write 6_1_fill.odb. The top's round on its
# extracted wires that matches the pool's tap to the pipes' and repairs hold
# runs after it in a session of its own (flow/adm_top/final_hold.tcl). In one
# session with the port ECO, that round's detailed route stopped on signal
# 11 in drt::FlexDR::guideTilesFlow, twice at the same point, on the first
# top of the epoch rule: the router's second call in a session, as the
# earlier stops on a third call in the short fix and on a retry after
# DRT-1231 had been.
source flow/adm_top/eco_views.tcl

set block [ord::get_db_block]

# The final hold round's margin above the top's
source flow/adm_top/final_margin.tcl

# Extraction, clock arrivals and clock pads (flow/common/clock_edit.tcl)
source flow/common/clock_edit.tcl

# Extract the routed wires for the branch trim
adm_eco_extract 6_eco_taps
set ::adm_eco_resized {}

# Take padding out of the top's register branches where it only costs hold
# (flow/adm_top/branch_trim.tcl), on the extracted wires and at the final
# hold round's margin. The drivers of trimmed branches are routed again
# with their nets.
source flow/adm_top/branch_trim.tcl
foreach driver [adm_branch_trim [expr {$::env(ADM_ECO_HOLD_MARGIN) + $::adm_hold_extra}] {}] {
  if {[lsearch -exact $::adm_eco_resized $driver] < 0} {
    lappend ::adm_eco_resized $driver
  }
}

# Buffer the ports and route the changed nets, with the scan enable nets
# open (flow/adm_top/eco_scan_enables.tcl)
source flow/adm_top/eco_scan_enables.tcl
adm_open_scan_enables
source flow/common/eco.tcl
