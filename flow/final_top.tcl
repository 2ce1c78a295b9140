# Top final database: filler cells, supplies, extraction and the reports at SS and FF
source flow/settings.tcl
set corners {slow typical fast}
source flow/corners_top.tcl
source flow/final_steps.tcl
set level copp_top
read_db build/copp_top/6_2_route.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Antennas
check_antennas -report_file build/copp_top/6_final.antenna.rpt

# Filler cells and the final database
finish_database build/copp_top/6_final

# Extraction
# Extraction drops the router's patch shapes, so it runs only after the database is saved. The
# platform gives M8 and M9 no resistance, so they take the extraction rules' figures. ASAP7 has one set
# of extraction rules, so the three corners' SPEF differ only in name.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
    write_spef build/copp_top/6_final_$corner.spef
}
write_spef build/copp_top/6_final.spef
foreach corner $corners {
    read_spef -corner $corner build/copp_top/6_final_$corner.spef
}

# Reports with the extracted parasitics
false_hold_into_estimates
set reports build/copp_top/6_final
write_slack_summary $reports.summary.rpt
report_clock_skew >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
