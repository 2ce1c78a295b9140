# Top clock trees below the H-tree's register taps, the management clock's tree, and repair at SS and FF
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/hold_pad.tcl
set level copp_top
read_db build/copp_top/5_1_htree.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# Nets that get a tree
# Only listed nets are built, so the H-tree above the taps stays as it is. A gated clock gets a tree
# only if its own net is listed too.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
    if {[string match clk_tap_group* [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}
lappend tree_nets mgmt_clk
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: trees on [llength $tree_nets] nets"

# Trees
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Insertion of the register groups
# The header and boundary bits are captured inside the partitions, and the port budgets count from the
# top's registers, so every register group gets the insertion that a partition has inside. Buffers are
# added at each group's tap until the middle of its registers' arrivals is that far below the tap at SS.
source flow/clock_top.tcl
set target [partition_insertion copp_slice slow]
puts "cts: insertion inside a slice [format %.1f $target] ps"
set dbu [$block getDbUnitsPerMicron]
dict for {tap pins} [register_groups] {
    set tap_pin [get_pins htree_tap_$tap/Y]
    lassign [[$block findInst htree_tap_$tap] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set added 0
    while {1} {
        lassign [arrival_range $pins] earliest latest
        set below [expr {($earliest + $latest) / 2 - [get_property $tap_pin arrival_max_rise]}]
        if {$below >= $target - 8.0 || $added >= 20} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net clk_tap_$tap -location $location \
            -buffer_name htree_delay_${tap}_$added -net_name clk_delay_${tap}_$added
        incr added
        estimate_parasitics -placement
    }
    puts "cts: $tap has [llength $pins] registers, $added delay buffers, [format %.1f $below] ps below its tap"
}

# Constraints again, now that the port budgets can count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/copp_top_func.sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair
# The SDC keeps every hold check. Only pins of partitions that are still estimates are left out here.
repair_design -max_utilization 90
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -max_passes 5
false_hold_into_estimates
repair_timing -hold -hold_margin $top_hold_margin_ps -max_buffer_percent 10
pad_hold $top_hold_margin_ps $top_hold_cell
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -max_passes 5
detailed_placement
check_placement -verbose

# Reports at SS and FF
estimate_parasitics -placement
set reports build/copp_top/5_cts
report_checks -path_delay max -group_path_count 5 -format end > $reports.endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports.endpoints.rpt
set summary [open $reports.summary.rpt w]
foreach corner $corners {
    puts $summary [format "%s setup wns %.1f tns %.1f" $corner [sta::worst_slack -corner $corner -max] \
        [sta::total_negative_slack -corner $corner -max]]
    puts $summary [format "%s hold wns %.1f tns %.1f" $corner [sta::worst_slack -corner $corner -min] \
        [sta::total_negative_slack -corner $corner -min]]
}
close $summary
report_clock_skew >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt $reports.endpoints.rpt]

write_db build/copp_top/5_cts.odb
