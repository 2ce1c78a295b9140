# Timing of the top's routed ECO round, in a session of its own
set level copp_top
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/eco_steps.tcl
source flow/clock_top.tcl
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

# The worst extracted hold slack at FF and the tap spread at SS, which flow/eco_rounds.sh reads to
# decide on a second round
set spread [tap_spread [tap_arrivals]]
set stream [open $reports.hold w]
puts $stream [format "round %d fast hold wns %.2f ps" $round [sta::worst_slack -corner fast -min]]
puts $stream [format "round %d slow tap spread %.2f ps" $round $spread]
if {$round == 1 && $spread > $top_tap_retune_ps} {
    puts $stream "round 1 retune taps"
}
close $stream

eco_check_setup $::env(ECO_SETUP_FLOOR)
