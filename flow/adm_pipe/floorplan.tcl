# adm_pipe die size

source flow/common/floorplan.tcl

# Size the two macro rows
# The predictor banks and the ledger stand in a column on the west edge, and
# the three ingress banks stand in a row on the north edge, east of the
# column's pin band, each with its own pin band. The north edge keeps 20 um for the descriptor and
# verdict pins.
set db [ord::get_db]
set gap 2.16
set pin_band 4.32
set tall [$db findMaster fakeregfile_128x64]
set ledger [$db findMaster fakeram7_64x28]
set bank [$db findMaster fakeregfile_32x46]
set column_width [ord::dbu_to_microns [$tall getWidth]]
set column_height [expr {[ord::dbu_to_microns [expr {2 * [$tall getHeight] + [$ledger getHeight]}]] + 3 * $gap}]
set row_length [expr {3 * ([ord::dbu_to_microns [$bank getWidth]] + $pin_band) + 2 * $gap}]
set min_width [expr {$column_width + $pin_band + $gap + $row_length + 20}]
set min_height [expr {$column_height + $pin_band}]

# Make the pipe wider than tall
# An aspect of 0.7 gives a height of 95.04 um for any core area between
# about 10,600 and 14,000 um2. The top's outline is derived from that
# height, in doc/floorplan.rst.
size_partition 0.54 0.7 $gap $min_width $min_height
