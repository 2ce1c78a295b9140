# Global route, repair on routed parasitics at both corners, antenna repair
source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
source flow/hold_pad.tcl
set level $::env(LEVEL)
read_db build/$level/5_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Layer capacity
# M2 carries most of the pin access, so global route is given the smallest share of it.
foreach {layer adjustment} $groute_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports build/$level/6_1_groute
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 100 -verbose

# Timing on routed estimates
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair
global_route -start_incremental

# Hold buffers of the tree stage off
# The tree stage repairs hold on placement estimates. Taken off here and repaired once on global-route
# parasitics, the slice's hold buffers fell from 3,660 to 3,483 (7.83% to 7.48% of cell area) and its
# setup slack rose from -20.0 to +17.5 ps (run 24). remove_buffers with no names would strip every buffer.
set tree_hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend tree_hold_buffers [$inst getName]
    }
}
puts "groute: [llength $tree_hold_buffers] hold buffers of the tree stage taken off"
if {[llength $tree_hold_buffers]} {
    remove_buffers {*}$tree_hold_buffers
}

repair_design -max_utilization 90
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -max_passes 5
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 90
pad_hold $hold_margin_ps $hold_cell
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_incremental.rpt
estimate_parasitics -global_routing

# Setup after the hold repair
# The hold buffers and their legalization lengthen other nets, and nothing repaired setup after them:
# with the spare cells and the minimum budgets the slice went from 0 to -41.6 ps here (run 24), on a
# meter path whose AND4x1 then drove 21 fF.
global_route -start_incremental
repair_design -max_utilization 90
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -max_passes 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns

# Hold on the routes that detailed routing follows
# The incremental route also reroutes clock nets whose pins never moved. In run 13 it took
# clknet_1_0__leaf_clk, in the clock gates' tree, from 10.7 to 30.7 ps at FF after hold repair had run,
# and the routed slice read -21.4 ps. Hold is repaired again until the routes settle.
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $hold_margin_ps - 0.5} {incr round} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 90
    pad_hold $hold_margin_ps $hold_cell
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Antennas
repair_antennas -jumper_only -iterations 3

# Reports at both corners
write_slack_summary $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
report_design_area
check_placement -verbose

write_db build/$level/6_1_groute.odb

# Gate for detailed routing
# Detailed routing is the longest stage and gains little slack, so a database that misses setup by
# more than the bound stops here.
set worst [sta::worst_slack -max]
if {$worst < $route_min_slack_ps} {
    utl::error FLW 3 [format "setup slack %.1f ps at global route is below %.1f ps" $worst $route_min_slack_ps]
}
