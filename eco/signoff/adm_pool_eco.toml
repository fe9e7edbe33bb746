# Sign-off of the pool after the pool_status ECO (flow/eco/eco.mk)
# The same locked limits and shared settings as the released pool; the
# design is the patched copy of the sources, and the layout is the released
# pool's routed database with the patch applied.
include = ["signoff/adm_pool.limits.toml", "signoff/adm_pool.common.toml"]
design = "build/eco/designs/adm_pool_eco.json"
patience = 4

[files]
synth = "build/adm_pool_eco/results/asap7/adm_pool/base/1_2_yosys.v"
odb = "build/adm_pool_eco/results/asap7/adm_pool/base/6_final.odb"
gds = "build/adm_pool_eco/results/asap7/adm_pool/base/6_final.gds"

# The ECO starts from release 1.1's routed pool and moves none of its cells
[frozen]
start = "build/adm_pool/results/asap7/adm_pool/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_36791_", "_36792_", "_36793_", "_36794_", "_36795_", "_36796_", "_36797_", "_36798_",
  "_36799_", "_36800_", "_36801_", "_36803_", "_36804_", "_36805_", "_36806_", "_36807_",
  "_36809_", "_36810_", "_36811_", "_36812_", "_36813_", "_36814_", "_36817_", "_36818_",
  "_36819_", "_36820_", "_36821_", "_36822_", "_36824_", "_36825_", "_36826_", "_36827_",
  "_36828_", "_36829_", "_36830_", "_36831_", "_36832_", "_36833_", "_36834_"
]
reason = "the gates that made the released bit 7 of each pool's status byte drive nothing once its register reads the new data, so the ECO removes them (build/adm_pool_eco/reports/asap7/adm_pool/base/6_eco_patch.txt)"

# Goals from the patch (build/adm_pool_eco/patch.json and 6_eco_patch.txt)
# The patch adds 17 gates, removes 39 and touches 130 nets. The incremental
# route also moved the wires of neighbouring nets to clear its own
# violations, 199 nets in all on the ECO of release 1.1's pool.
[[goal]]
figure = "cells_added"
min = 17
max = 17

[[goal]]
figure = "cells_removed"
min = 39
max = 39

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 130
max = 199
