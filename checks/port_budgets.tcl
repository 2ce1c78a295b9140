# Port budgets of the partitions from flat timing, sourced by flat_timing.tcl in func mode
#
# A budget is the delay that the top adds outside a partition, counted from the mean latency of the
# partition's registers: at an input the arrival at the pin, at an output the period less the
# required time at the pin and the uncertainty. Each port group of the partition's SDC gets the worst
# figure over its pins and over every instance of the partition. SS gives the -max side and FF the
# -min side, so each corner writes its own side.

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

# The ports named by a get_ports command as written in the SDC
proc port_list {command} {
    if {[regexp {^\[get_ports \{(.*)\}\]$} $command -> ports] || [regexp {^\[get_ports (\S+)\]$} $command -> ports]} {
        return $ports
    }
    return ""
}

# Port groups of a partition's SDC: direction, side, budget and port patterns
proc sdc_port_groups {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set variables {}
    foreach {match name target} [regexp -all -inline -line {^set (\w+) (\[get_ports .*\])$} $text] {
        dict set variables $name [port_list $target]
    }
    set groups {}
    foreach {match direction side value target} [regexp -all -inline -line \
            {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) (.*)$} $text] {
        if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $variables $name]} {
            set ports [dict get $variables $name]
        } else {
            set ports [port_list $target]
        }
        if {$ports eq ""} {
            fail_now "$file: port list not understood in '$match'"
        }
        dict set groups [list $direction $ports] $side $value
    }
    if {![dict size $groups]} {
        fail_now "$file sets no port budget"
    }
    return $groups
}

proc sdc_uncertainty {file side} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) \\\[get_clocks clk\\\]$" $text -> value]} {
        fail_now "$file sets no $side uncertainty on clk"
    }
    return $value
}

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
puts $budgets [format "%-10s %-6s %-60s %8s %8s %6s  %s" partition dir ports before flat pins "worst pin"]
foreach level {copp_slice copp_agg} {
    set sdc_file constraints/${level}_func.sdc
    set uncertainty [sdc_uncertainty $sdc_file [dict get {max setup min hold} $side]]
    set instances [lmap instance $partitions {expr {[dict get $level_of $instance] eq $level ? $instance : [continue]}}]
    dict for {group sides} [sdc_port_groups $sdc_file] {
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
            puts $budgets [format "%-10s %-6s %-60s %8s %8s %6d" $level $direction $ports [dict get $sides $side] untimed 0]
            continue
        }
        lassign [lindex [lsort -real -index 0 -[dict get {max decreasing min increasing} $side] $figures] 0] flat worst
        puts $budgets [format "%-10s %-6s %-60s %8s %8.1f %6d  %s" $level $direction $ports [dict get $sides $side] $flat \
            [llength $figures] $worst]
    }
}
close $budgets
line "Port budgets written to $report_dir/budgets_$corner.txt"
