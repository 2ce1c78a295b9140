# Top global route on M2 to M7 with the H-tree on M6 and M7, and its timing at SS and FF
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
set level copp_top
read_db build/copp_top/5_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
false_hold_into_estimates

# Layers
# Non-leaf clock nets, which are the H-tree and the upper levels of the register trees, take M6 and
# M7. Leaf clock nets and signals take M2 to M7, and M8 and M9 carry only the mesh. The notch has no
# capacity at all.
set_routing_layers -signal M2-M7 -clock M6-M7
foreach {layer adjustment} $top_groute_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The register trees' root nets come with a double-spacing rule. The router gave them up one at a
# time, each after another full round of congestion iterations, so they are taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set reports build/copp_top/6_1_groute
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# Slew and load repair
# Station nets that detour around the band reached 500 to 790 ps of slew once routed, so signal nets
# are buffered on the routed estimates here. Clock nets are left alone. Timing repair stays with the
# tree stage, because the trunk nets' guides are replaced after this stage and these parasitics
# overstate the H-tree.
global_route -start_incremental
repair_design -max_utilization 90
# Buffers on nets over a partition can land 30 um or more from the nearest row.
detailed_placement -max_displacement {3000 600}
global_route -end_incremental -congestion_report_file $reports.congestion_incremental.rpt
estimate_parasitics -global_routing

# Reports at SS and FF
write_slack_summary $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
check_placement -verbose
write_db build/copp_top/6_1_groute.odb
