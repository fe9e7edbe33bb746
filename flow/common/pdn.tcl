# Partition power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, M5 stripes and the M6 straps that are the supply pins
# The straps stop at the M6 corridors, which are blocked for the top's wires.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 stripes stand 2.7 um apart, because the cell rails carry most of
# the drop. At 5.4 um the pool's drop was 1.24% against its 0.8% share.
# The pool's stripes are 0.216 um wide, the next width that the kit allows:
# its middle third is the M6 corridor, with no straps, so the cells there
# hang on up to 20 um of M5, and with stripes of 0.12 um the pool dropped
# 0.88% there, at its east edge (runs/signoff_partitions.rst).
# In the pipe the stripes start 0.54 um in, so that no stripe covers the
# pin column of a memory (flow/common/pdn_post.tcl reports each column's
# distance to the nearest stripe). From 0.3 um a VSS stripe lay over the
# predictor banks' pins, which then had no via to M5 of their own: the
# global route gave M5 to the pin's cell for the nets that later shorted
# with bank 0's obstruction, and every routed pipe kept one or two such
# shorts. The pool's banks route clean under their stripes, and its grid
# stays as it was.
set m5_width [dict get {adm_pipe 0.12 adm_pool 0.216} $::env(DESIGN_NAME)]
set m5_offset [dict get {adm_pipe 0.54 adm_pool 0.3} $::env(DESIGN_NAME)]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories standing upright, M4 supply pins crossed by the M5 stripes
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

# Memories turned on their side, M4 supply pins crossed by the M6 straps
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid turned_macros -layers {M4 M6}
