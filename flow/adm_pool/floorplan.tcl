# adm_pool die size

source flow/common/floorplan.tcl

# Size for a bank in each corner
# The pool stands between the two columns of pipes, so it is twice as high as
# it is wide. Each side holds two banks one above the other, with their pin
# bands between them and the logic.
set bank [[ord::get_db] findMaster fakeregfile_128x64]
set gap 2.16
set pin_band 4.32
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set min_width [expr {2 * ($bank_width + $pin_band) + 20}]
set min_height [expr {2 * $bank_height + 3 * $gap}]

size_partition 0.54 2.0 $gap $min_width $min_height
