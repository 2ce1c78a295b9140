# Port budgets of the partitions from flat timing, sourced by flat_timing.tcl in func mode
#
# A budget is the delay that the top adds outside a partition, counted from the mean latency of the
# partition's registers: at an input the arrival at the pin, at an output the period less the
# required time at the pin and the uncertainty. Each port group of the partition's SDC gets the worst
# figure over its pins and over every instance of the partition. SS gives the -max side and FF the
# -min side, so each corner writes its own side and judges each group against that side's budget.

# Mean register latency of each partition instance
set owner_times {}
dict for {pin corners} [dict get $latencies clk] {
    dict lappend owner_times [owner $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set mean_latency {}
foreach instance $partitions {
    set times [dict get $owner_times $instance]
    dict set mean_latency $instance [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Port groups of the partitions' SDC files (flow/port_groups.tcl, shared with the top's ECO)
source flow/port_groups.tcl

# Latest or earliest arrival at a pin over both edges, in ps, or nothing where no path is timed
proc pin_arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# A partition pin is hierarchical in the flat netlist and has no timing of its own. It is timed at
# the leaf pin inside the partition on the same net: the load of an input, the driver of an output.
# That adds the few picoseconds of the partition's own wire from the pin, which its budget also counts.
proc inner_pin {port_pin instance direction} {
    set want [expr {$direction eq "input" ? "input" : "output"}]
    set term [$port_pin term]
    if {$term eq "NULL"} {
        return ""
    }
    set net [$term net]
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        lappend pins [$iterator next]
    }
    $iterator finish
    foreach pin $pins {
        if {[$pin is_leaf] && [get_property $pin direction] eq $want} {
            return $pin
        }
    }
    return ""
}

# Figures at this corner's side
set side [dict get {slow max fast min} $corner]
set period [get_property [get_clocks clk] period]
set budgets [open $report_dir/budgets_$corner.txt w]
puts $budgets "# Port budgets from flat timing, side -$side, corner $corner, top stage $top_stage (ps)"
dict for {instance mean} $mean_latency {
    puts $budgets [format "# mean register latency of %s %.1f ps" $instance $mean]
}
# over: the pins whose figure lies beyond the budget (above it at SS, below it at FF)
puts $budgets [format "%-10s %-6s %-60s %8s %8s %6s %5s  %s" partition dir ports budget flat pins over "worst pin"]
# Worst pin of each group, its group and its figure, for the path report (checks/port_paths.tcl)
set worst_pins {}
set pins_over 0
set groups_over {}
foreach level {copp_slice copp_agg} {
    set sdc_file constraints/${level}_func.sdc
    if {[catch {sdc_uncertainty $sdc_file [dict get {max setup min hold} $side]} uncertainty]} {
        fail_now $uncertainty
    }
    if {[catch {sdc_port_groups $sdc_file} port_groups]} {
        fail_now $port_groups
    }
    set instances [lmap instance $partitions {expr {[dict get $level_of $instance] eq $level ? $instance : [continue]}}]
    dict for {group sides} $port_groups {
        lassign $group direction ports
        set figures {}
        foreach instance $instances {
            set mean [dict get $mean_latency $instance]
            foreach pattern $ports {
                foreach port_pin [get_pins -quiet $instance/$pattern] {
                    set pin [inner_pin $port_pin $instance $direction]
                    if {$pin eq ""} continue
                    set arrival [pin_arrival $pin $side]
                    if {$arrival eq ""} continue
                    if {$direction eq "input"} {
                        lappend figures [list [expr {$arrival - $mean}] [get_full_name $pin]]
                    } else {
                        set slack [get_property $pin slack_$side]
                        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                        lappend figures [list [expr {$side eq "max" ? $period + $mean - $uncertainty - $required \
                            : $mean + $uncertainty - $required}] [get_full_name $pin]]
                    }
                }
            }
        }
        # A group held constant in this mode, such as scan_en, has no figure and keeps its budget.
        if {![llength $figures]} {
            puts $budgets [format "%-10s %-6s %-60s %8s %8s %6d %5d" $level $direction $ports [dict get $sides $side] untimed 0 0]
            continue
        }
        lassign [lindex [lsort -real -index 0 -[dict get {max decreasing min increasing} $side] $figures] 0] flat worst
        set budget [dict get $sides $side]
        set over [llength [lmap entry $figures {
            expr {($side eq "max" ? [lindex $entry 0] > $budget : [lindex $entry 0] < $budget) ? 1 : [continue]}
        }]]
        lappend worst_pins $worst "$level $direction $ports" $flat
        if {$over} {
            incr pins_over $over
            lappend groups_over "$level [lindex $ports 0]"
        }
        puts $budgets [format "%-10s %-6s %-60s %8s %8.1f %6d %5d  %s" $level $direction $ports $budget $flat \
            [llength $figures] $over $worst]
    }
}
close $budgets
line "Port budgets written to $report_dir/budgets_$corner.txt"

# A budget missed is a failure unless signoff/pending lists it under this corner's key.
set pending_key [dict get {slow port_budgets_flat fast port_budgets_min} $corner]
set listed 0
if {[file readable signoff/pending]} {
    set stream [open signoff/pending]
    foreach pending_line [split [read $stream] "\n"] {
        if {[lindex $pending_line 0] eq $pending_key} {
            set listed 1
        }
    }
    close $stream
}
set verdict [expr {!$pins_over ? "PASS" : ($listed ? "OPEN" : "FAIL")}]
if {$verdict eq "FAIL"} {
    incr failures
}
line [format "%-4s  %-30s %10d  %s" $verdict "port budgets -$side, pins beyond" $pins_over \
    [expr {$pins_over ? "in [join $groups_over {, }][expr {$listed ? ", listed in signoff/pending as $pending_key" : ""}]" : "every group within its budget"}]]
