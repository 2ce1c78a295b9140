# Top routing: global route on M2 to M7 with the H-tree on M6 and M7, then detailed route
source flow/settings.tcl
source flow/libs.tcl
set_thread_count 4
set level copp_top
read_db build/copp_top/5_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Layers
# Non-leaf clock nets, which are the H-tree and the upper levels of the register trees, take M6 and
# M7. Leaf clock nets and signals take M2 to M7, and M8 and M9 carry only the mesh.
# The mesh's stacked vias already cut M6 and M7 every 2.976 um under each M8 strap, so those layers
# keep most of their remaining room. The notch has no capacity at all, and what the router still
# sends through it is overflow that detailed routing must take elsewhere.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

# The register trees' root nets come with a double-spacing rule. The router gave them up one at a
# time, each after another full round of congestion iterations, so they are taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set reports build/copp_top/6_1_groute
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 20 -allow_congestion -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# No repair here
# repair_design inside incremental global routing made no progress in 9 minutes on this design, so
# the routed estimates are reported as they are and the database goes on to detailed routing.
if {[string match build/copp_top/estimate/* [lindex [partition_views copp_slice slow] 1]]} {
    set_false_path -hold -to [get_pins -of_objects [get_cells {u_slice* u_agg}] -filter "direction==input"]
}

# Reports at SS on routed estimates
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
report_wns > $reports.summary.rpt
report_tns >> $reports.summary.rpt
report_worst_slack -max >> $reports.summary.rpt
report_worst_slack -min >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
check_placement -verbose
write_db build/copp_top/6_1_groute.odb

# Detailed route
set reports build/copp_top/6_2_route
detailed_route -output_drc $reports.drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"
write_db build/copp_top/6_2_route.odb
