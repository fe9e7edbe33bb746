# Pipe ledger moved off the west edge

set ledger [[ord::get_db_block] findInst u_ledger/u_ledger/u_macro]
lassign [$ledger getLocation] x y
$ledger setPlacementStatus PLACED
$ledger setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
