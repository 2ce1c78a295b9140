# Port buffers, the scan enable tree and repeaters on long wires, after the top's chains are stitched
source flow/settings.tcl
source flow/settings_top.tcl
source flow/libs.tcl
set_thread_count 4
set level copp_top
read_db build/copp_top/4_3_stitch_raw.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer. The header pins' buffers fill the strip below the slices.
# The functional SDC holds scan_en at 0, which would leave it and its loads unbuffered, so the case
# analysis is lifted until the SDC is read again after the tree. The clock ports are left to the trees.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Long wires
# A station hop of the eastern slices runs up to 130 um along the band, and chain 19 jumps between
# stations, so every wire longer than the setting gets repeaters.
repair_design -max_wire_length $long_wire_um -max_utilization 90
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_design_area
# Mirroring follows in a session of its own (flow/mirror.tcl).
write_db build/copp_top/4_3_stitch_dpl.odb
