include = "signoff/adm_pool.limits.toml"
design = "designs/adm_pool.json"
patience = 4

[files]
synth = "build/adm_pool/results/asap7/adm_pool/base/1_2_yosys.v"
odb = "build/adm_pool/results/asap7/adm_pool/base/6_final.odb"
gds = "build/adm_pool/results/asap7/adm_pool/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adm_pool.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/adm_pool.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/macros/fakeregfile_128x64_slow.lib", typical = "build/macros/fakeregfile_128x64_typical.lib", fast = "build/macros/fakeregfile_128x64_fast.lib" }
model = ["macros/model/fakeregfile_128x64.v"]
