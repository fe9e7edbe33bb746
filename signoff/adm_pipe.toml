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

# Register fields are at most 20 bits wide
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no pipe register has a field above bit 19, so the upper write data bits are reserved and never stored"

# Adjustment fields that only the pool reads
[[allow]]
what = "unread_input"
names = ["xbar_eadj_data[0]", "xbar_eadj_data[1]", "xbar_eadj_data[2]", "xbar_eadj_data[3]",
  "xbar_eadj_data[4]", "xbar_eadj_data[5]", "xbar_eadj_data[6]", "xbar_eadj_data[12]",
  "xbar_eadj_data[13]", "xbar_eadj_data[22]", "xbar_eadj_data[24]", "xbar_eadj_data[25]",
  "xbar_eadj_data[26]", "xbar_eadj_data[27]", "xbar_eadj_data[28]", "xbar_eadj_data[29]",
  "xbar_eadj_data[30]", "xbar_eadj_data[31]", "xbar_eadj_data[32]", "xbar_eadj_data[38]",
  "xbar_eadj_data[39]", "xbar_eadj_data[48]", "xbar_eadj_data[50]", "xbar_eadj_data[51]",
  "xbar_eadj_data[52]", "xbar_eadj_data[53]", "xbar_eadj_data[54]", "xbar_eadj_data[55]",
  "xbar_eadj_data[56]", "xbar_eadj_data[57]", "xbar_eadj_data[58]", "xbar_eadj_data[64]",
  "xbar_eadj_data[65]", "xbar_eadj_data[74]", "xbar_eadj_data[76]", "xbar_eadj_data[77]",
  "xbar_eadj_data[78]", "xbar_eadj_data[79]", "xbar_eadj_data[80]", "xbar_eadj_data[81]",
  "xbar_eadj_data[82]", "xbar_eadj_data[83]", "xbar_eadj_data[84]", "xbar_eadj_data[90]",
  "xbar_eadj_data[91]", "xbar_eadj_data[100]", "xbar_eadj_data[102]", "xbar_eadj_data[103]"]
reason = "of each adjustment the egress unit reads the egress flag, delta, out_port[2:0] and class; actual, out_port[4:3] (the owning pipe, already decoded by the crossbar), pool, dropped and stat are the pool's"

# Egress request fields decoded by the crossbar
[[allow]]
what = "unread_input"
names = ["xbar_egr_data[5]", "xbar_egr_data[6]", "xbar_egr_data[20]", "xbar_egr_data[21]",
  "xbar_egr_data[35]", "xbar_egr_data[36]", "xbar_egr_data[50]", "xbar_egr_data[51]"]
reason = "bits 5 and 6 of each egress request are out_port[4:3], which select the owning pipe in the crossbar; the pipe's egress accounts are indexed by out_port[2:0] and class"

# Reserved read-back bits
[[allow]]
what = "constant_output"
names = ["cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]",
  "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no pipe register has a field above bit 19, and reserved bits read as zero"

# Sign of the clamped queue occupancy
[[allow]]
what = "constant_output"
names = ["xbar_res_data[32]", "xbar_res_data[66]", "xbar_res_data[100]", "xbar_res_data[134]"]
reason = "bit 32 of each egress result is q[22], the sign bit of the queue occupancy, which the egress unit clamps at zero before it sends it"
