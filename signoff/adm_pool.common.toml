# adm_pool sign-off settings: budgets, modes, memories, scan and the listed
# exceptions. adm_pool.toml names the design and its files.

# Port budgets, derived in doc/budgets.rst
[[timing.port]]
name = "core_clk"
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"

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
sdc = ["constraints/adm_pool.func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/adm_pool.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/macros/fakeregfile_128x64_slow.lib", typical = "build/macros/fakeregfile_128x64_typical.lib", fast = "build/macros/fakeregfile_128x64_fast.lib" }
model = ["macros/model/fakeregfile_128x64.v"]

# Memories of the pipes, which the bench simulates around the pool
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/model/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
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
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no pool register has a field above bit 19, so the upper write data bits are reserved and never stored"

# The pool reads no egress flag
[[allow]]
what = "unread_input"
names = ["xbar_adj_data[23]", "xbar_adj_data[49]", "xbar_adj_data[75]", "xbar_adj_data[101]"]
reason = "bit 23 of each adjustment slot is the egress flag, which only the pipes' egress units act on; the crossbar forwards the whole word"
