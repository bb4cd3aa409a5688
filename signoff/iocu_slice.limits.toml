# Euphonia-IOCU slice partition, from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 2.5% per rail

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

[[goal]]
figure = "die_area_um2"                 # outline at RTL freeze: 114.210 x 113.940 um, 54% start
max = 13020
