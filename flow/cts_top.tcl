# Top clock trees below the H-tree's register taps, the management clock's tree, and repair at SS and FF
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/hold_pad.tcl
source flow/clock_top.tcl
set level copp_top
read_db build/copp_top/5_1_htree.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# Free registers apart from clock gates
# The tree builder does not balance a gated branch against a free one, so the free registers of every
# group move behind a buffer of their own and the clock gates hang on the tap. Every branch is then
# delayed on its own to the partitions' insertion.
set block [ord::get_db_block]
set tree_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clk_tap_group* $name]} {
        continue
    }
    set tap [string range $name 8 end]
    set gates {}
    set free {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [$iterm getName]]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $pin
        } else {
            lappend free $pin
        }
    }
    insert_buffer -buffer_cell $top_free_buffer -load_pins $free -location [tap_location $tap] \
        -buffer_name htree_free_$tap -net_name clk_free_$tap
    name_driver [get_full_name [lindex $free 0]] htree_free_$tap clk_free_$tap
    lappend tree_nets clk_free_$tap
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

# Insertion of the register branches
# The header and boundary bits are captured inside the partitions, and the port budgets count from the
# top's registers, so every branch of the top's registers is delayed until the mean arrival of its
# registers at SS reaches the mean arrival inside the partitions.
set target [partition_mean_arrival slow]
puts "cts: mean register arrival inside the partitions [format %.1f $target] ps"
set added [balance_branches $target placement]
puts "cts: $added delay buffers on the register branches"
report_branches $target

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
write_slack_summary $reports.summary.rpt
report_clock_skew >> $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt $reports.endpoints.rpt]

write_db build/copp_top/5_cts.odb
