# Timing of the top's routed ECO round, in a session of its own
set level copp_top
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/eco_steps.tcl
source flow/clock_top.tcl
source flow/budgets_top.tcl
set round $::env(ECO_ROUND)
set reports build/copp_top/7_eco
read_db $reports.odb
foreach corner $corners {
    read_spef -corner $corner $reports.spef
}

# Constraints
# The SDC picks the reference pin of the port delays from the routed arrivals, as sign-off does. In
# the ECO's own session the pin stays the one picked before the tap compensation, which had moved it
# 42 ps from the mean at SS in run 18, and its port paths read 38 ps short of this session's figure.
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
false_hold_into_estimates
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        set_clock_uncertainty -hold $top_memory_hold_uncertainty_ps $pin
    }
}

# Reports
eco_slack_summary after
report_check_types -max_slew -max_capacitance -violators > $reports.after.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $reports.after.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports.after.rpt

# The partitions' port budgets on the routed result
set records [budget_pins]
set means [budget_means]
report_budgets routed $records $means $top_budget_margin_ps
set budget_over 0
set budget_under 0
foreach record $records {
    lassign [budget_figures $record $means] high low
    if {$high ne "" && $high > [dict get $record max]} {
        incr budget_over
    }
    if {$low ne "" && $low < [dict get $record min]} {
        incr budget_under
    }
}

# The worst extracted hold slack at FF and the larger of the tap spreads at SS and FF, which
# flow/eco_rounds.sh reads to decide on a second round
set spreads [tap_spreads]
set spread [tcl::mathfunc::max {*}[dict values $spreads]]

# and the register branches against the partitions' mean arrival, early and late averaged, at SS and
# FF, each with its delay buffers and why the ECO's match stopped it (build/copp_top/7_eco.branch_stops).
# Only a branch that can move counts towards a second round. At SS that is one early, or late with two
# delay buffers or more. At FF it is one early with a delay buffer that is not SLVT and not on the
# tap's net, or late with two delay buffers or more. A branch that the ECO's match stopped for a guard
# (setup or hold floor, a budget pin's limit) or to keep SS on its target does not count: a second
# round would stop it the same way.
set stops {}
if {![file readable $reports.branch_stops]} {
    utl::error FLW 74 "no record of the branch match in $reports.branch_stops"
}
set stream [open $reports.branch_stops]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line root corner reason
    dict set stops $root $corner $reason
}
close $stream
set held {^(setup floor|hold floor|budget guard|SS off its target|one delay buffer left)}
set branch_off 0.0
set branch_fast_off 0.0
foreach corner {slow fast} {
    dict set targets $corner [partition_mean_mid $corner]
}
set branches [register_branches]
if {![dict size $branches]} {
    utl::error FLW 71 "the routed top has no register branches to report"
}
set table [open $reports.branches.rpt w]
puts $table [format "# Register branches of round %d against the partitions' mean arrival, %.1f ps at SS and %.1f ps at FF" \
    $round [dict get $targets slow] [dict get $targets fast]]
puts $table [format "%-45s %9s %9s %9s  %-12s %s" branch registers "SS (ps)" "FF (ps)" buffers "stopped at SS; at FF"]
set fast_offsets {}
set held_count 0
dict for {root pins} $branches {
    lassign [branch_offsets $pins $targets] off fast_off
    lappend fast_offsets $fast_off
    foreach corner {slow fast} {
        set why($corner) [expr {[dict exists $stops $root $corner] ? [dict get $stops $root $corner] : "not matched"}]
    }
    puts [format "branches: %-45s %4d registers, %+.1f ps at SS, %+.1f ps at FF, delay buffers %s, stopped: %s; %s" \
        $root [llength $pins] $off $fast_off [branch_flavours $root] $why(slow) $why(fast)]
    puts $table [format "%-45s %9d %+9.1f %+9.1f  %-12s %s; %s" $root [llength $pins] $off $fast_off \
        [string map {" " ""} [branch_flavours $root]] $why(slow) $why(fast)]
    set chain [branch_delays $root]
    if {($off < 0 || [llength $chain] > 1) && ![regexp $held $why(slow)]} {
        set branch_off [expr {max($branch_off, abs($off))}]
    }
    set swappable [lmap buffer [lrange $chain 0 end-1] {
        expr {[lindex [cell_flavour [get_property [get_cells $buffer] ref_name]] 1] ne "SL" ? $buffer : [continue]}
    }]
    if {abs($fast_off) > $top_branch_fast_tolerance_ps && [regexp $held $why(fast)]} {
        incr held_count
    } elseif {$fast_off < 0 ? [llength $swappable] > 0 : [llength $chain] > 1} {
        set branch_fast_off [expr {max($branch_fast_off, abs($fast_off))}]
    }
}
set fast_low [tcl::mathfunc::min {*}$fast_offsets]
set fast_high [tcl::mathfunc::max {*}$fast_offsets]
puts $table [format "# FF offsets %+.1f to %+.1f ps, %d branches held by a guard or the SS target beyond %.0f ps" \
    $fast_low $fast_high $held_count $top_branch_fast_tolerance_ps]
close $table
set stream [open $reports.hold w]
puts $stream [format "round %d fast hold wns %.2f ps" $round [sta::worst_slack -corner fast -min]]
puts $stream [format "round %d tap spread %.2f ps at SS, %.2f ps at FF" $round [dict get $spreads slow] [dict get $spreads fast]]
puts $stream [format "round %d slow branch offset %.2f ps from %.2f ps" $round $branch_off [dict get $targets slow]]
puts $stream [format "round %d fast branch offset %.2f ps from %.2f ps" $round $branch_fast_off [dict get $targets fast]]
puts $stream [format "round %d fast branch range %+.2f to %+.2f ps, %d held" $round $fast_low $fast_high $held_count]
puts $stream [format "round %d budget pins over their budget %d" $round $budget_over]
puts $stream [format "round %d budget pins below their minimum %d" $round $budget_under]
# flow/eco_rounds.sh reads "retune taps" as the call for a second round, which also matches the
# branches and repairs the budgets again.
if {$round == 1 && ($spread > $top_tap_retune_ps || $branch_off > $top_branch_tolerance_ps
        || $branch_fast_off > $top_branch_fast_bound_ps || $budget_over || $budget_under)} {
    puts $stream [format "round 1 retune taps (spread %.2f ps, branch offset %.2f ps at SS and %.2f ps at FF, %d budget pins over, %d below their minimum)" \
        $spread $branch_off $branch_fast_off $budget_over $budget_under]
}
close $stream

eco_check_setup $::env(ECO_SETUP_FLOOR)
