# Consuegra-CoPP top level (copp_top), with four copp_slice and one copp_agg.
kind = "block"
kit = "asap7"
cells = 20000                     # ceiling: twice the top's own planned 10,000

[timing]
max_delay_ns = 1.176              # crossings and asynchronous inputs: one core period

[[timing.clock]]                  # core clock, 850 MHz
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                  # management clock, 200 MHz
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]                  # scan shift, 100 MHz on both clocks
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                   # register port, on mgmt_clk
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]                   # header ports
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.41]

[[timing.port]]                   # descriptor port
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.41]

[[timing.port]]                   # scan ports in shift
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5                 # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]                          # one verdict per cycle, from the workload run
figure = "bench_verdicts_per_kcycle"
min = 1000

[[goal]]                          # header to descriptor
figure = "bench_max_latency_cycles"
max = 30
