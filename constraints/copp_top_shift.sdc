# copp_top, scan shift mode (ps, fF)

# Clocks, both shifting at 100 MHz from their own pins
# The two clocks stay asynchronous. Their crossings are bounded below, not cut.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]

# Scan shift holds every flop in its chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take 10%.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Header ports
set header_in [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*] hdr*_last}]
set_input_delay {*}$core -max 470 $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max 410 [get_ports {hdr*_ready}]
set_output_delay {*}$core -min 0 [get_ports {hdr*_ready}]

# Descriptor port
set_input_delay {*}$core -max 470 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 410 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$mgmt -max 2500 $register_in
set_input_delay {*}$mgmt -min 0 $register_in
set_output_delay {*}$mgmt -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$mgmt -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Chains 0 to 19 run on clk and chain 20 on mgmt_clk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$mgmt -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[20]}]

# Crossings, as in functional mode
# The request is a level that reaches the core through the two-flop synchronizer in copp_reg_core, and
# the address, data and write fields are held stable from before it rises until the core acknowledges.
# A bound of one core period keeps their skew well inside the two synchronizer cycles, and hold does
# not apply across the asynchronous clocks.
set request_launch [get_pins {request_reg/CLK request_write_reg/CLK request_addr*_reg/CLK request_wdata*_reg/CLK}]
set_max_delay 1176 -ignore_clock_latency -from $request_launch -to [get_clocks clk]
set_false_path -hold -from $request_launch -to [get_clocks clk]

# The acknowledge is a level that reaches the management side through the synchronizer in copp_reg_mgmt,
# and the read data stays stable while it is high. The same bound and reasoning apply.
set answer_launch [get_pins {core_ack_reg/CLK core_rdata*_reg/CLK}]
set_max_delay 1176 -ignore_clock_latency -from $answer_launch -to [get_clocks mgmt_clk]
set_false_path -hold -from $answer_launch -to [get_clocks mgmt_clk]

# Each reset is asserted asynchronously at its pin and enters its own domain only through a two-flop
# synchronizer, so it has no clocked budget. It is given its domain's clock only so that the first
# stage counts as constrained. The bound keeps the pin's wire to that stage short, and hold does not
# apply to an input that changes without regard to the clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$mgmt 0 [get_ports mgmt_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
