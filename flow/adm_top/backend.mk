# adm_top clock tree, routing and finishing settings

# Clock tree
# The trunk and the taps are built by script, and the tree builder makes
# only the branches below them.
export PRE_CTS_TCL = flow/adm_top/cts_pre.tcl
export POST_CTS_TCL = flow/adm_top/cts_post.tcl

# Routing
# The trunk and the branches route on M6 and M7, above the partitions' own
# layers, where the top owns the corridors. Global routing goes on with
# overflow left, so that the detailed router and sign-off show where it is,
# and the detailed router stops after 30 passes.
export MIN_CLK_ROUTING_LAYER = M6
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_GLOBAL_ROUTE_TCL = flow/adm_top/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = flow/adm_top/grt_post.tcl

# GDS
# The merge takes each partition's own GDS from its final stage.
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),build/$(partition)/results/asap7/$(partition)/base/6_final.gds)

# Final report
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without it. The values are the extraction rules'.
export PRE_FINAL_REPORT_TCL = flow/adm_top/final_rc.tcl

# Slew margin
# After routing, the top's worst slews were 0.438 ns at the slow corner on
# 74 pins (limit 0.32 ns), each a BUFx2 from placement driving a crossbar
# wire of 150 to 180 um between the areas north and south of the pool, where
# the global route's repair with a 10% margin had seen them under 0.288 ns.
# The top repairs with 35%, so that an estimate 1.5 times short still meets
# the limit.
export SLEW_MARGIN = 35

# Hold margin
# The top's hold paths run between its registers and the partitions' views,
# which carry the routed partitions' own extracted delays, so the top keeps
# the 10 ps margin of its earlier runs.
export HOLD_SLACK_MARGIN = 10

# Routed database changes
# The top adds a round of hold repair on its extracted wires to the port ECO
# of every level.
export POST_DENSITY_FILL_TCL = flow/adm_top/final_eco.tcl
export ADM_ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
