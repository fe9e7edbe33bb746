include = ["signoff/adm_top.limits.toml", "signoff/adm_top.bumps.toml", "signoff/adm_top.common.toml"]
design = "designs/adm_top.json"
patience = 4

[files]
synth = "build/adm_top/results/asap7/adm_top/base/1_2_yosys.v"
odb = "build/adm_top/results/asap7/adm_top/base/6_final.odb"
gds = "build/adm_top/results/asap7/adm_top/base/6_final.gds"

# The pool's views, from its final stage
[[macro]]
name = "adm_pool"
lef = "build/adm_pool/results/asap7/adm_pool/base/adm_pool.lef"
gds = "build/adm_pool/results/asap7/adm_pool/base/6_final.gds"
lib = { slow = "build/adm_pool/results/asap7/adm_pool/base/adm_pool_slow.lib", typical = "build/adm_pool/results/asap7/adm_pool/base/adm_pool_typical.lib", fast = "build/adm_pool/results/asap7/adm_pool/base/adm_pool_fast.lib" }
