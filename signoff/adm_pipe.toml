include = "signoff/adm_pipe.limits.toml"
design = "designs/adm_pipe.json"
patience = 4

[files]
synth = "build/adm_pipe/results/asap7/adm_pipe/base/1_2_yosys.v"
odb = "build/adm_pipe/results/asap7/adm_pipe/base/6_final.odb"
gds = "build/adm_pipe/results/asap7/adm_pipe/base/6_final.gds"

# Port budgets, derived in doc/budgets.rst
[[timing.port]]
name = "core_clk"
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["desc*", "verdict*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/adm_pipe.func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/adm_pipe.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/macros/fakeregfile_128x64_slow.lib", typical = "build/macros/fakeregfile_128x64_typical.lib", fast = "build/macros/fakeregfile_128x64_fast.lib" }
model = ["macros/model/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "build/macros/fakeregfile_32x46_slow.lib", typical = "build/macros/fakeregfile_32x46_typical.lib", fast = "build/macros/fakeregfile_32x46_fast.lib" }
model = ["macros/model/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { slow = "build/macros/fakeram7_64x28_slow.lib", typical = "build/macros/fakeram7_64x28_typical.lib", fast = "build/macros/fakeram7_64x28_fast.lib" }
model = ["macros/model/fakeram7_64x28.v"]

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"
