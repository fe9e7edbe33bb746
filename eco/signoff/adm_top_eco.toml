# Sign-off of the top over the ECO'd pool (flow/eco/eco.mk)
# The top's own database is release 1.1's; only its GDS is streamed again
# with the ECO'd pool's layout, and its timing reads the ECO'd pool's views.
include = ["signoff/adm_top.limits.toml", "signoff/adm_top.bumps.toml", "signoff/adm_top.common.toml"]
design = "build/eco/designs/adm_top_eco.json"
patience = 4

[files]
synth = "build/adm_top/results/asap7/adm_top/base/1_2_yosys.v"
odb = "build/adm_top_eco/results/asap7/adm_top/base/6_final.odb"
gds = "build/adm_top_eco/results/asap7/adm_top/base/6_final.gds"

# The ECO'd pool's views
[[macro]]
name = "adm_pool"
lef = "build/adm_pool_eco/results/asap7/adm_pool/base/adm_pool.lef"
gds = "build/adm_pool_eco/results/asap7/adm_pool/base/6_final.gds"
lib = { slow = "build/adm_pool_eco/results/asap7/adm_pool/base/adm_pool_slow.lib", typical = "build/adm_pool_eco/results/asap7/adm_pool/base/adm_pool_typical.lib", fast = "build/adm_pool_eco/results/asap7/adm_pool/base/adm_pool_fast.lib" }

# Nothing of the top's own changes: netlist, places, tree, wires and pins
# are release 1.1's
# The start is release 1.1's DEF, because the ECO's database is a copy of
# that release's and sign-off refuses a start equal to the final layout.
[frozen]
start = "build/adm_top/results/asap7/adm_top/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the pool's layout; the top's database is copied unchanged from release 1.1 and only its GDS is merged again"
