# Classifier slice (copp_slice), placed four times in copp_top.
kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000

[[timing.clock]]                  # core clock, 850 MHz
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                  # scan shift, 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5                 # the partition's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]                          # outline at 54% utilization, fixed at RTL freeze
figure = "die_area_um2"           # 6,738 um2 of cells, taps and macros (routed, run 08) / 0.54, plus the core margin
max = 12980
