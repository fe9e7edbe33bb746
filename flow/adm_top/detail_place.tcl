# adm_top fence removal

source flow/common/detail_place.tcl

# Drop the register fences before detailed placement
# Global placement has put every register inside its fence. This OpenROAD's
# check_placement stops on a fenced design with a vector range error, and
# its placement improver moves fenced cells out and leaves overlaps
# (DPL-0200, DPL-0033). Without the fences, the detailed placer legalizes
# the registers where they stand.
set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr removed
}
puts "floorplan: $removed register fences removed before detailed placement"
