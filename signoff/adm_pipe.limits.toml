# Bisoke-ADM pipe partition: limits from the block specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

# Static IR: 2 mW per single-port macro, 3 mW per 1R1W
[power]
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_32x46 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
