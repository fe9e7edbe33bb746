# adm_top die size

source flow/adm_top/plan.tcl

# Derive the outline from the partition sizes
set plan [top_plan]
dict with plan {
  puts [format "floorplan: pipe %.3f x %.3f um, pool %.3f x %.3f um" \
    $pipe_width $pipe_height $pool_width $pool_height]
  puts [format "floorplan: die %.3f x %.3f um (%.3f:1)" $width $height [expr {$width / $height}]]
  puts [format "floorplan: channels beside the pool %.3f and %.3f um, bands between the pipes %.3f um" \
    $west_channel $east_channel $band]
  puts [format "floorplan: regions south and north of the pool %.3f and %.3f um high, edge strips %.3f um" \
    $pool_y [expr {$height - $pool_y - $pool_height}] $strip]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
  set ::env(CORE_AREA) [format "0 0.54 %.3f %.3f" $width [expr {$height - 0.54}]]
}
