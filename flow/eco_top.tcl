# Tap compensation, slew and hold ECO on the routed top
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/hold_pad.tcl
source flow/eco_steps.tcl
source flow/final_steps.tcl
source flow/clock_top.tcl
source flow/budgets_top.tcl
set level copp_top

# Rounds
# The first round compensates the taps, matches the register branches, and repairs slew, hold and the
# partitions' port budgets on the final stage's database. A second round, on the first round's database
# and extraction, retunes the taps and does the rest again. It runs only if the first one left a hold
# miss, a tap spread at SS or FF over top_tap_retune_ps, a register branch over top_branch_tolerance_ps from its
# target at SS or over top_branch_fast_bound_ps at FF, or a budget pin over its budget once extracted
# (flow/eco_rounds.sh decides).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [dict get {1 6_final 2 7_eco_r1} $round]
read_db build/copp_top/$input.odb

# Parasitics
# The input stage extracted them after saving its database, since extraction here would drop the
# router's patch shapes from the wires that the ECO does not touch.
set corner_spefs {}
foreach corner $corners {
    dict set corner_spefs $corner build/copp_top/${input}_$corner.spef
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
false_hold_into_estimates

set reports build/copp_top/7_eco
eco_slack_summary before
set setup_before [sta::worst_slack -corner slow -max]
report_check_types -max_slew -max_capacitance -violators > $reports.before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $reports.before.rpt

set block [ord::get_db_block]
eco_snapshot

# Limits of the clock moves on the partitions' budget pins
# Taken before the tap compensation or retune, so that the retune, the branch match at SS and the
# branch match at FF share them (budget_limits, flow/budgets_top.tcl).
set budget_records [budget_pins]
set limits [budget_limits $budget_records $top_budget_fast_guard_ps $top_budget_margin_ps]
set branch_stops {}

# Tap retune
# A swapped buffer keeps its place and its wires, so placement and routing leave it as it is. The
# swaps come before the incremental global route, whose end takes the wires off every net of a
# swapped cell: in run 17 that left six branch runs unrouted and the taps 92 ps apart.
if {$round == 2} {
    foreach buffer [retune_taps $top_tap_flavours $top_tap_retune_ps $budget_records $limits] {
        set cell_before($buffer) [lreplace $cell_before($buffer) 0 0 [get_property [get_cells $buffer] ref_name]]
        puts "eco: $buffer swapped to [lindex $cell_before($buffer) 0]"
    }
}

# Tap compensation
# The H-tree's branches are matched in length, but their extracted delays differ by the split
# between branch and pad runs and by the loads. Each tap gets delay buffers behind its tap buffer
# from its extracted arrival at SS, as many as bring it nearest the latest tap, and of the cells that
# bring it nearest the latest tap at both SS and FF (compensate_taps, flow/clock_top.tcl).
remove_fillers
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
if {$round == 1} {
    set compensation [compensate_taps $top_tap_delay_cells $top_tap_tolerance_ps]
    puts "eco: [llength $compensation] tap delay buffers"
}

# Register branches at the common insertion
# The compensation and the retune move the taps of the top's register groups, and each group's
# registers with them, after the tree stage had matched every branch to the partitions' mean arrival.
# The branches are matched to it again on the moved taps, so that the top's registers stay where the
# port budgets count from (flow/clock_top.tcl, rebalance_branches).
set target [partition_mean_mid slow]
lassign [rebalance_branches $target htree_rebalance_r$round $top_rebalance_setup_floor_ps $budget_records $limits] \
    removed added
puts [format "eco: register branches matched to the partitions' mean arrival at SS, %.1f ps: %d delay buffers taken off, %d added" \
    $target $removed $added]

# Register branches at FF
# Matched at SS with LVT delay buffers, the branches arrive 7 to 29 ps before the partitions at FF
# (run 21), where the boundary holds are judged. SLVT delay buffers bring them nearer at FF, as far as
# the budget pins' limits allow (match_branches_fast in flow/clock_top.tcl). The routed timing session
# reads why each branch stopped, and calls a second round only for a branch that the guards did not stop.
set targets [dict create slow $target fast [partition_mean_mid fast]]
set steps [match_branches_fast $targets htree_fast_r$round $top_rebalance_setup_floor_ps $top_eco_hold_margin_ps \
    $budget_records $limits]
puts [format "eco: register branches matched at FF to the partitions' mean arrival, %.1f ps: %d steps" \
    [dict get $targets fast] $steps]
write_branch_stops $reports.branch_stops

# Partition port budgets
# The partitions' views give the top their own slack, not their port budgets, so the tree stage's hold
# repair and the station repeaters can take a budget pin past its budget while the top meets its
# timing. Each budget pin within the margin of its budget at SS, or over it, gets its feed-through hold
# buffers taken off where hold allows, and faster cells on its worst path (flow/budgets_top.tcl). The
# first round repairs them after its hold repair. The second round must do it before the placement
# estimates of its new nets, after which insert_buffer stops with EST-0104, and so before its hold repair.
# A pin below its minimum budget at FF then gets a delay buffer beside it on the top's side, where its
# figure at SS keeps its maximum budget less the margin (repair_port_minima).
proc budget_repair {} {
    global top_budget_margin_ps top_eco_hold_margin_ps top_budget_fast_guard_ps round budget_records
    global top_budget_min_margin_ps top_rebalance_setup_floor_ps top_budget_min_cells
    set moves [repair_port_budgets $top_budget_margin_ps $top_eco_hold_margin_ps $top_budget_fast_guard_ps budget_r$round]
    puts "eco: $moves moves on the partitions' budget pins"
    set added [repair_port_minima $budget_records $top_budget_min_margin_ps $top_rebalance_setup_floor_ps \
        $top_budget_min_cells hold_minimum_r$round]
    puts "eco: $added delay buffers beside the partitions' budget pins at FF"
}
if {$round == 2} {
    budget_repair
    # The second round's new nets are timed from placement estimates (eco_estimate_changed_nets).
    eco_estimate_changed_nets $corner_spefs
}

# Slew repair
# Sign-off found station and scan nets up to 67 ps over the 320 ps limit once routed, so the extracted
# parasitics are repaired with a margin, and drivers of nets that stay over it are upsized or buffered.
# A second round repairs again, since run 18's first round left four pins up to 15 ps over once routed.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90
buffer_drivers [upsize_slew_drivers $reports.slew.rpt]

# Hold repair
# Only where the top comes within the margin of a hold miss at FF, so that a clean top gets no new cells. The
# margin covers the difference between this session's view of the new nets and sign-off's extraction,
# as in the partitions' ECO.
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        set_clock_uncertainty -hold $top_memory_hold_uncertainty_ps $pin
    }
}
if {[sta::worst_slack -corner fast -min] < $top_eco_hold_margin_ps} {
    repair_timing -hold -hold_margin $top_eco_hold_margin_ps -max_utilization 90
    pad_hold $top_eco_hold_margin_ps $top_hold_cell
}

if {$round == 1} {
    budget_repair
}

# The compensation moves taps by up to a delay buffer, and hold buffers slow their paths, so the
# routes are judged against the timing of the edited netlist, whose new nets have no wires yet.
set setup_edited [sta::worst_slack -corner slow -max]
puts [format "eco: edited slow setup wns %.2f ps" $setup_edited]

# New cells and the routes that they change
# Buffers beside a partition pin can land a few microns from the nearest row.
eco_place_new -max_displacement {3000 600}
# The partitions are done by then, so the top's detailed route takes its routing threads.
set_thread_count $top_route_threads
eco_route M2-M7 $reports.drc.rpt

# Every signal net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 50 "[llength $unrouted] nets have no wires after routing, first [lrange $unrouted 0 4]"
}
finish_database build/copp_top/7_eco

# Timing on the routed result
# The platform gives M8 and M9 no resistance, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
foreach corner {slow typical fast} {
    file copy -force $reports.spef ${reports}_$corner.spef
}
# The routed result is timed in a session of its own (flow/eco_timing_top.tcl), which reads the SDC on
# the final arrivals. The edited figure times the first round's new nets without wires, and in run 16
# it read 74.7 ps against 47.6 ps once routed (53.2 ps before the edits), so the routed result is held
# to the lower of the figures before and after the edits.
set floor [expr {min($setup_before, $setup_edited)}]
exec env ECO_ROUND=$round ECO_SETUP_FLOOR=$floor openroad -no_init -no_splash -exit flow/eco_timing_top.tcl \
    >@ stdout 2>@ stderr

