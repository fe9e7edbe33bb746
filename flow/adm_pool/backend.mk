# adm_pool clock tree, routing and finishing settings

# Tree latency
# The tree step pads the pool's root until its registers' mean latency at
# the slow corner, estimated on placement parasitics, comes within 8 ps of
# ADM_TREE_LATENCY_PS. At the common 300 ps the pool took four BUFx4 pads
# (223.2 ps without, 313.4 ps with them, runs/clock_trees.rst), but once
# routed its registers came 294.1 ps after the first cell behind its clock
# pin against the pipes' 246.6 ps, at SS in the clock report of the top
# (make signoff of bd1eaa6). The estimate reads the pipe's routed tree
# 54 ps long and the pool's 19 ps, so the same target gives the pool 47 ps
# more. Two pads less bring the pool to the pipes; at 260 ps the loop stops
# after the second pad (264.2 ps estimated).
export ADM_TREE_LATENCY_PS = 260
