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
except = []
reason = "the gates that made the released bit 7 of each pool's status byte drive nothing once its register reads the new data, so the ECO removes them (build/adm_pool_eco/reports/asap7/adm_pool/base/6_eco_patch.txt)"
