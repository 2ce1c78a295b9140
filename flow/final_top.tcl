# Top final database: filler cells, supplies, extraction and the reports at SS
source flow/settings.tcl
source flow/libs.tcl
set_thread_count 4
set level copp_top
read_db build/copp_top/6_2_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Filler cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_antennas -report_file build/copp_top/6_final.antenna.rpt

write_db build/copp_top/6_final.odb
write_def build/copp_top/6_final.def
write_verilog build/copp_top/6_final.v

# Extraction
# The platform gives M8 and M9 no resistance, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/copp_top/6_final.spef

# Reports at SS
set reports build/copp_top/6_final
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
report_wns > $reports.summary.rpt
report_tns >> $reports.summary.rpt
report_worst_slack -max >> $reports.summary.rpt
report_worst_slack -min >> $reports.summary.rpt
report_clock_skew >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
