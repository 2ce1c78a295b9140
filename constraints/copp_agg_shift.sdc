# copp_agg, scan shift mode (ps, fF)

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds every flop in its chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
# The functional ports take the func mode's budgets (see constraints/copp_agg_func.sdc).

# Requests, credits, configuration, timestamp and reset, from and to the stations
# Functional budgets, which the slow shift clock meets with room.
set station_in [get_ports {rst_n req_valid[*] req_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] ts[*]}]
set station_out [get_ports {req_credit[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 445 $station_in
set_input_delay {*}$outside -min -20 $station_in
set_output_delay {*}$outside -max 330 $station_out
set_output_delay {*}$outside -min -65 $station_out

# Descriptor FIFO beside the east edge
set_output_delay {*}$outside -max 360 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min -75 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 195 [get_ports fifo_read]
set_input_delay {*}$outside -min -5 [get_ports fifo_read]

# Scan ports
# The top keeps 2000 ps for the tester and 3000 ps for the run to its west pins.
# Their minimum side is func's, since the chain runs the same wires and cells in both modes.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
