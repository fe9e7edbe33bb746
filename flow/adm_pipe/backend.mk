# adm_pipe clock tree, routing and finishing settings

# Routed database changes
# The pipe's final stage swaps cells to their SLVT twins on the extracted
# wires before the port ECO, where setup is short of 5 ps or a clock leaf's
# sinks see more than 66 ps at the slow corner (57 ps at the typical one).
export ADM_ECO_TIMING = 1
export ADM_ECO_SETUP_MARGIN_PS = 5
export ADM_ECO_CLOCK_SLEW_PS = 66

# The final stage repairs slew on the extracted wires to 5% under the limits
# (flow/common/eco_timing.tcl).
export ADM_ECO_SLEW_MARGIN = 5
