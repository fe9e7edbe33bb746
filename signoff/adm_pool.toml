include = ["signoff/adm_pool.limits.toml", "signoff/adm_pool.common.toml"]
design = "designs/adm_pool.json"
patience = 4

[files]
synth = "build/adm_pool/results/asap7/adm_pool/base/1_2_yosys.v"
odb = "build/adm_pool/results/asap7/adm_pool/base/6_final.odb"
gds = "build/adm_pool/results/asap7/adm_pool/base/6_final.gds"
