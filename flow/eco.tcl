# Hold ECO on the routed partition
source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
source flow/hold_pad.tcl
set level $::env(LEVEL)
read_db build/$level/6_final.odb

# Parasitics
# The final stage extracted them after saving its database, since extraction here would drop the
# router's patch shapes from the wires that the ECO does not touch.
foreach corner $corners {
    read_spef -corner $corner build/$level/6_final.spef
}

# Constraints
# The SDC picks the reference pin of the port delays from the clock arrivals it sees, so it is read
# once the parasitics are in.
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    foreach {corner type} {slow max fast min} {
        puts [format "eco: %s %s %s wns %.2f ps tns %.2f ps" $label $corner \
            [expr {$type eq "max" ? "setup" : "hold"}] \
            [sta::worst_slack -corner $corner -$type] [sta::total_negative_slack -corner $corner -$type]]
    }
}

slack_summary before
set setup_before [sta::worst_slack -corner slow -max]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > build/$level/7_eco.before.rpt

# Snapshot of cells and nets
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Slew repair
# Sign-off found slews up to 24 ps over the 320 ps limit on a few routed nets that the estimates at
# global route had kept under it, so the routed parasitics are repaired with a margin.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90

# Hold repair
# The margin covers the difference between this session's view of new nets and sign-off's extraction.
# The aggregate gets no margin. Every buffer that its ECO placed among the class-map flops left some
# scan pin there without an access point (DRT-1231, three attempts), and its routed hold is +4.3 ps.
set eco_hold_margin_ps [dict get {copp_slice 5 copp_agg 0} $level]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 90
pad_hold $eco_hold_margin_ps $hold_cell

# Legalize new cells only
# A hold buffer that abutted a scan flop left the flop's SE pin with no access point (DRT-1231), so
# new and resized cells keep a site clear on each side.
set locked {}
set placed_anew {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
        lappend placed_anew $name
    }
}
if {[llength $placed_anew]} {
    set_placement_padding -instances [get_cells $placed_anew] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
        lappend changed_cells $name
    }
}

# Wires of touched nets
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        set moved 0
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $changed_cells [[$iterm getInst] getName]] >= 0} {
                set moved 1
                break
            }
        }
        if {!$moved} continue
    }
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Neighbours' nets
# Detailed routing can stop with DRT-1231 on a pin beside a new cell whose net was not touched. When
# ECO_NEIGHBOURS is 1, as in the stage's second attempt, the wires of every signal net on a cell
# within a micron of a changed cell are routed again as well.
if {[info exists ::env(ECO_NEIGHBOURS)] && $::env(ECO_NEIGHBOURS) eq "1"} {
    set reach [$block getDbUnitsPerMicron]
    set near {}
    foreach name $changed_cells {
        set box [[$block findInst $name] getBBox]
        set x_low [expr {[$box xMin] - $reach}]
        set y_low [expr {[$box yMin] - $reach}]
        set x_high [expr {[$box xMax] + $reach}]
        set y_high [expr {[$box yMax] + $reach}]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low
                    || [$other yMin] > $y_high} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                set net_name [$net getName]
                if {[lsearch -exact $touched $net_name] >= 0 || [lsearch -exact $near $net_name] >= 0} continue
                lappend near $net_name
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    puts "eco: [llength $near] nets beside the changed cells rerouted: [lsort $near]"

    # Pins that the first attempt found without an access point
    set named {}
    foreach pin [split [string trim [expr {[info exists ::env(ECO_PINS)] ? $::env(ECO_PINS) : ""}]]] {
        if {$pin eq ""} continue
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 7 "no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0} continue
        lappend named [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $named] nets of pins without access rerouted: [lsort -unique $named]"
}
puts "eco: [llength $changed_cells] cells added, resized or moved: [lsort $changed_cells]"
puts "eco: [llength $touched] nets rerouted: [lsort $touched]"
global_route -end_incremental

# Detailed route, unless nothing changed
set reports build/$level/7_eco
if {[llength $changed_cells] || [llength $touched]} {
    set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)
    detailed_route -output_drc $reports.drc.rpt -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
} else {
    puts "eco: nothing changed, so the routing stands"
}

# Filler cells
set fillers {}
foreach master $filler_masters {
    foreach vt $impl_vts {
        lappend fillers [regsub {_[A-Z]+$} $master _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Saved before extraction, which drops the router's patch shapes
write_db build/$level/7_eco.odb
write_def build/$level/7_eco.def
write_verilog build/$level/7_eco.v

# Timing on the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
slack_summary after
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports.after.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $reports.after.rpt

# The ECO may cost setup no more than this at the slow corner.
set setup_loss_limit_ps 10
set setup_after [sta::worst_slack -corner slow -max]
if {$setup_after < $setup_before - $setup_loss_limit_ps} {
    utl::error FLW 4 [format "setup slack fell from %.1f to %.1f ps at the slow corner" $setup_before $setup_after]
}

