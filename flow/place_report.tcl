# Reports, netlist and abstract of the placed database
source flow/settings.tcl
source flow/libs.tcl
set level $::env(LEVEL)
read_db build/$level/4_2_mirror.odb
source flow/timing_setup.tcl

# Spare cells stay where they were legalized, so that the later placements leave the plan's distances.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Reports at SS
estimate_parasitics -placement
set reports build/$level/4_place
report_design_area > $reports.area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports.endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports.endpoints.rpt
report_wns > $reports.summary.rpt
report_tns >> $reports.summary.rpt
report_worst_slack -max >> $reports.summary.rpt
report_worst_slack -min >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
foreach file {summary endpoints} {
    puts [exec cat $reports.$file.rpt]
}

write_db build/$level/4_place.odb
write_def build/$level/4_place.def
write_verilog build/$level/4_place.v

# Abstract for the top
# Both views come from a placed, unrouted partition with ideal clocks, so they are estimates.
if {$level ne "copp_top"} {
    write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
    write_timing_model -library_name ${level}_ss build/$level/$level.lib
}
