# adm_top sign-off settings: budgets, modes, memories, the pipe's views,
# crossings and the listed exceptions. adm_top.toml names the design, its
# files and the pool's views.

# Budgets that the top's limits leave to the implementation, in doc/budgets.rst
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[mode]]
name = "func"
sdc = ["constraints/adm_top.func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/adm_top.scan_shift.sdc"]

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

[[macro]]
name = "adm_pipe"
lef = "build/adm_pipe/results/asap7/adm_pipe/base/adm_pipe.lef"
gds = "build/adm_pipe/results/asap7/adm_pipe/base/6_final.gds"
lib = { slow = "build/adm_pipe/results/asap7/adm_pipe/base/adm_pipe_slow.lib", typical = "build/adm_pipe/results/asap7/adm_pipe/base/adm_pipe_typical.lib", fast = "build/adm_pipe/results/asap7/adm_pipe/base/adm_pipe_fast.lib" }

# Crossings between core_clk and ahb_clk (doc/budgets.rst, "Paths between
# core_clk and ahb_clk"), and the partitions' constant outputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.flag_ack", "u_ahb_slave.request", "u_ahb_slave.restart_request", "u_bridge_core.ack", "u_bridge_core.flag", "u_bridge_core.restart_ack"]
reason = "the bridge's four-phase handshake levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.ahb_reset_level"]
reason = "the AHB side's reset level, which the core side takes through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
to = ["u_bridge_core.cfg_addr", "u_bridge_core.cfg_valid", "u_bridge_core.cfg_write", "u_bridge_core.cfg_wdata", "u_bridge_core.read_select", "u_bridge_core.state"]
reason = "the held request bus, stable from before the request level rises until the acknowledge falls; the core side reads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.read_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the held read data, stable from before the acknowledge rises until the request falls; the AHB side takes it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["u_pipe*.cfg_rdata", "u_pipe*.xbar_res_data"]
to = ["u_bridge_core.read_data", "u_crossbar.merge_data"]
reason = "reserved read-back bits 20 to 31 and the clamped sign bit 32 of each egress result, tied inside the pipe (its [[allow]] constant_output entries), so the pipe's view gives them no clock"

# The AHB slave decodes only the transfer's active bit
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get a zero-wait OKAY and SEQ is served as NONSEQ (doc/interface.rst), so the slave reads only HTRANS[1], which marks an active transfer"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement"
