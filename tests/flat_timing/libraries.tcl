# Liberty files of one corner

# List the kit's cells in the three flavours that the flow uses, and the memories
# With seq_dir, the sequential cells are read from the copies there.
proc corner_liberty {kit_corner macro_corner {seq_dir ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${kit_corner}_nldm_211120.lib.gz INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
    set name asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
    lappend files [expr {$seq_dir eq "" ? "$lib_dir/$name" : "$seq_dir/$name"}]
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28} {
    lappend files build/macros/${macro}_$macro_corner.lib
  }
  return $files
}
