# Aggregate partition (copp_agg).
kind = "block"
kit = "asap7"
cells = 36000                     # ceiling: twice the planned 18,000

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
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]                          # outline at 52% utilization, fixed at RTL freeze
figure = "die_area_um2"           # 4,299 um2 of cells, taps and macros (routed, run 08) / 0.52, plus the core margin
max = 8660
