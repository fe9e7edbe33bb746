# Liberty files of a corner

# List the kit's cells in the flow's three flavours for slow, typical or fast
proc kit_liberty {corner} {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${kit_corner}_nldm_211120.lib.gz INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${kit_corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$name
    }
  }
  return $files
}

# List the memories' views, which the flow writes into build/macros
proc memory_liberty {build corner} {
  return [lmap macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28} {
    format %s/macros/%s_%s.lib $build $macro $corner
  }]
}
