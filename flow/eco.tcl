# Hold ECO on the routed partition
source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
source flow/hold_pad.tcl
source flow/eco_steps.tcl
source flow/final_steps.tcl
set level $::env(LEVEL)

# Rounds
# The first round repairs slew and hold on the final stage's database. A second round, on the first
# round's database and extraction, repairs hold alone, and runs only if the first one left a hold miss
# once extracted (flow/eco_rounds.sh decides).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [dict get {1 6_final 2 7_eco_r1} $round]
read_db build/$level/$input.odb

# Parasitics
# The input stage extracted them after saving its database, since extraction here would drop the
# router's patch shapes from the wires that the ECO does not touch.
set corner_spefs {}
foreach corner $corners {
    dict set corner_spefs $corner build/$level/$input.spef
}
dict for {corner spef} $corner_spefs {
    read_spef -corner $corner $spef
}

# Constraints
# The SDC picks the reference pin of the port delays from the clock arrivals it sees, so it is read
# once the parasitics are in.
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

eco_slack_summary before
set setup_before [sta::worst_slack -corner slow -max]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > build/$level/7_eco.before.rpt

# Snapshot of cells and nets
set block [ord::get_db_block]
eco_snapshot

# Slew repair
# Sign-off found slews up to 24 ps over the 320 ps limit on a few routed nets that the estimates at
# global route had kept under it, so the routed parasitics are repaired with a margin. The nets that
# the repairs change are timed from placement estimates (eco_estimate_changed_nets).
remove_fillers
global_route -start_incremental
eco_estimate_changed_nets $corner_spefs
if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90
}

# Drivers of routed nets still over the limit
# repair_design judges a net by its Steiner tree. In run 28 the slice kept nine scan-enable pins up to
# 5.6 ps over the limit at FF behind a BUFx24, which has no larger size and whose slew is mostly the
# wire's, so such a net is split and its far half of loads gets a buffer. A net to an output port gets
# a buffer beside its driver instead.
if {$round == 1} {
    set index 0
    set beside {}
    foreach pin [upsize_slew_drivers build/$level/7_eco.slew.rpt] {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            lappend beside $pin
        } else {
            split_slew_net $pin [incr index]
        }
    }
    buffer_drivers $beside
    eco_slack_summary slew_repaired
}

# Setup repair
# Only a partition that misses setup at SS once routed. Setup usually gains 10 to 45 ps from global
# route to the routed extraction, but the slice of run 16 reached global route at -20.0 ps (a u_meter
# path with 51 ps of clock skew against it), so the extraction may still leave a miss. The margin
# covers the placement estimates of the nets that the repair changes.
set eco_setup_margin_ps 5
if {$round == 1 && [sta::worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap -max_passes 5 -max_utilization 90
    eco_slack_summary setup_repaired
    set setup_before [sta::worst_slack -corner slow -max]
}

# Hold repair
# The margin covers the difference between this session's view of new nets and sign-off's extraction.
# The aggregate gets no margin. Every buffer that its ECO placed among the class-map flops left some
# scan pin there without an access point (DRT-1231, three attempts), and its routed hold is +4.3 ps.
set eco_hold_margin_ps [dict get {copp_slice 5 copp_agg 0} $level]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 90
pad_hold $eco_hold_margin_ps $hold_cell

# New cells and the routes that they change
eco_place_new
set reports build/$level/7_eco
eco_route M2-$top_layer($level) $reports.drc.rpt

finish_database build/$level/7_eco

# Timing on the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The timer takes the extraction only from a SPEF, and until then keeps the final stage's parasitics
# on the nets that the ECO left alone.
write_spef $reports.spef
foreach corner $corners {
    read_spef -corner $corner $reports.spef
}
eco_slack_summary after
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports.after.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports.after.rpt
# The worst extracted hold slack at FF, which the recipe reads to decide on a second round
set stream [open $reports.hold w]
puts $stream [format "round %d fast hold wns %.2f ps" $round [sta::worst_slack -corner fast -min]]
close $stream

eco_check_setup $setup_before
