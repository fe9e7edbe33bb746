# Top power grid

# Drop the pieces of rows that the partitions' halos leave in the channels
# A piece narrower than the M7 pitch may have no stripe across it, and its
# rails would float, so it goes with its end caps and taps.
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu 14.4]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $pitch} {
    continue
  }
  foreach inst [$block getInsts] {
    set area [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]
        && [$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr dropped
}
puts "floorplan: $dropped pieces of rows under [ord::dbu_to_microns $pitch] um dropped"

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, M7 stripes and the M8 and M9 mesh that holds the supply pins
# The rails join the M7 stripes through stacked vias, because the top keeps
# M3 to M6 for signals. Nearly all of the current goes down to the
# partitions' M6 straps, so the M7 stripes set most of the drop. With the
# memories' stated power, stripes 21.6 um apart dropped 3.1%, and 14.4 um
# apart, which takes 12% of the M7 tracks, with the denser straps below,
# 0.8%. M8 and M9 carry no signals, so their 1.6 um straps stand 1.1 um
# apart, just over the 1.0 um that the kit's rule deck asks of wide straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [ord::dbu_to_microns $pitch] -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M7 gets the same cut pitch as the partitions'
# M6 to M7 vias: with pdngen's default arrays its V6 cuts broke V6.S.1-2-3
# 6,488 times in the first top's sign-off run.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The deck wants V8 cuts 0.114 um apart, wider than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, their M6 straps under the M7 stripes
# The core grid leaves out a macro grid's halo, and the first rows stand
# 1.08 um from a partition, so a halo of 1.08 um took every via stack off
# the rail on the rows' edge: the rail north of the pool then hung on its
# far ends and dropped 3.0% (VSS, the flow's own analysis) while VDD dropped
# 0.9%. The halo is half that, so the edge rail gets its stacks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {adm_pipe adm_pool} \
  -halo {0.54 0.54 0.54 0.54}
# The deck wants V6 cuts 0.078 um apart, wider than pdngen's default array.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
