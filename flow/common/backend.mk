# Clock tree, routing and finishing settings
# The level's own settings come first. This file is kept apart from them so
# that a change here reruns only the stages from the clock tree on.

include $(LEVEL_CONFIG)

# Threads, fixed so that a run repeats exactly
export NUM_CORES = $(BACKEND_CORES)

# Clock tree
# The stock repair after the tree would time the port budgets from the ideal
# clock. The tree step skips it, and flow/common/cts_post.tcl reads the SDC
# again with the tree built before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export ADM_SDC := $(SDC_FILE)
export PRE_CTS_TCL ?= flow/common/cts_pre.tcl
export POST_CTS_TCL ?= flow/common/cts_post.tcl
export ADM_TREE_LATENCY_PS = 300
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair margins
# The first routed partitions met sign-off's hold by 5.8 ps (pipe) and
# 5.3 ps (pool) with a 10 ps margin, and hold inside a partition reads some
# 5 ps worse in flat timing than alone. The pipe missed setup by 0.6 ps at
# one endpoint with no setup margin, and both partitions passed slew limits
# at the last repair but crossed 0.32 ns after routing (0.333 and 0.322 ns).
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# Routing
# ASAP7's technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Routed database changes
# flow/common/eco.tcl runs on the routed database in the final stage, after
# ORFS has copied it for metal fill, which ASAP7 does not have.
export POST_DENSITY_FILL_TCL ?= flow/common/eco.tcl

# GDS
# The kit's memories ship no layout, so their cells stay empty in the merge.
export GDS_ALLOW_EMPTY = fake.*

-include flow/$(DESIGN_NAME)/backend.mk
