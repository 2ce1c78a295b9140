# copp_agg, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# Each -max figure is the delay that the top adds outside the partition in flat timing of run 14 (the
# routed top on views with wires, checks/port_budgets.tcl), plus a 25 ps margin, rounded up to 5 ps.
# Each -min figure is that delay at FF in flat timing of run 21 less a 20 ps margin, and less 25 ps
# more at an output, whose hold this session times from the reference pin's early arrival and at the
# 4 fF load. It is rounded down to 5 ps, and a group whose figure clears it keeps 0, the highest
# minimum that sign-off's port entries allow.

# Requests, credits, configuration, timestamp and reset, from and to the stations
# The stations' clock to output and wire (flat 417.5 and 303.9 ps, and +2.6 and -15.3 ps at FF).
set station_in [get_ports {rst_n req_valid[*] req_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] ts[*]}]
set station_out [get_ports {req_credit[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 445 $station_in
set_input_delay {*}$outside -min -20 $station_in
set_output_delay {*}$outside -max 330 $station_out
set_output_delay {*}$outside -min -65 $station_out

# Descriptor FIFO beside the east edge
# The wire to the FIFO and its write setup, and the FIFO's read request (flat 335.0 and 168.9 ps). At FF
# the FIFO memory's 50 ps hold time sets the descriptor's figure (-28.8 ps, and +18.1 ps for fifo_read).
set_output_delay {*}$outside -max 360 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min -75 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 195 [get_ports fifo_read]
set_input_delay {*}$outside -min -5 [get_ports fifo_read]

# Scan ports, idle in this mode
# The top's 470 ps and 410 ps and the run to the west pins (flat 655.5 and 543.2 ps, and +25.7 and
# +77.0 ps at FF).
# scan_en is held at 0 here, so flat timing gives no figure and it keeps 900 ps.
set_input_delay {*}$outside -max 685 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 900 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
