# Steps of the routed ECO stages, shared by the partitions and the top

proc eco_slack_summary {label} {
    foreach {corner type} {slow max fast min} {
        puts [format "eco: %s %s %s wns %.2f ps tns %.2f ps" $label $corner \
            [expr {$type eq "max" ? "setup" : "hold"}] \
            [sta::worst_slack -corner $corner -$type] [sta::total_negative_slack -corner $corner -$type]]
    }
    puts "eco: $label [sta::max_slew_violation_count] pins over the slew limit"
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Cells and the pins of every signal net before the edits
proc eco_snapshot {} {
    global cell_before pins_before
    set block [ord::get_db_block]
    array unset cell_before
    array unset pins_before
    foreach inst [$block getInsts] {
        set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set pins_before([$net getName]) [eco_net_pins $net]
        }
    }
}

# Parasitics for the nets that the repairs change
# The session times every net from the read SPEF, and a net that a repair splits or creates keeps the
# stale extraction or none at all (EST-0027, wire load models). In run 15 the slice's slew repair took
# the loads off two register outputs that also drive a scan input: with the old extraction still on
# them their hold read +35.8 ps, so hold repair left them, and once routed they read -2.1 ps. Every net
# is therefore estimated from placement, which makes the resizer estimate each net it changes, and the
# SPEF is read again for every net that stays as it is.
proc eco_estimate_changed_nets {corner_spefs} {
    estimate_parasitics -placement
    dict for {corner spef} $corner_spefs {
        read_spef -corner $corner $spef
    }
}

# Legalize new and resized cells only
# Unchanged cells are locked around detailed_placement. A new cell that abutted a scan flop left the
# flop's SE pin with no access point (DRT-1231), so new and resized cells keep a site clear on each side.
proc eco_place_new {args} {
    global cell_before
    set block [ord::get_db_block]
    set locked {}
    set firm {}
    set placed_anew {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set same [expr {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]}]
        if {$same && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {!$same} {
            lappend placed_anew {*}[get_cells -quiet $name]
            # A resized cell that the floorplan fixed can grow into a locked neighbour, so it may move
            # for this placement and is fixed again after it.
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend firm $inst
            }
        }
    }
    if {[llength $placed_anew]} {
        set_placement_padding -instances $placed_anew -left 1 -right 1
    }
    detailed_placement {*}$args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
}

# Incremental route of what changed
# Every net whose pins changed, or that reaches a changed cell, loses its wires and is routed again.
# Detailed routing can stop with DRT-1231 on a pin of a rerouted net, beside the wires of nets that
# were kept. In run 13 that happened twice in the slice's rule flops, the second time after the nets
# of every cell within a micron of the new cells had been routed again as well. flow/eco_attempts.sh
# therefore reroutes the nets of those pins too (ECO_PINS), and at last every net (ECO_REROUTE_ALL).
# Nothing is routed when nothing changed.
proc eco_route {layer_range drc_report} {
    global cell_before pins_before
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
            dict set changed $name 1
        }
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[info exists pins_before($name)] && $pins_before($name) eq [eco_net_pins $net]} {
            set moved 0
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set moved 1
                    break
                }
            }
            if {!$moved} continue
        }
        dict set touched $name 1
    }
    # Retries: the nets of pins that had no access point in an earlier attempt
    if {[info exists ::env(ECO_PINS)] && [file readable $::env(ECO_PINS)]} {
        set stream [open $::env(ECO_PINS)]
        foreach pin [split [string trim [read $stream]] "\n"] {
            if {$pin eq ""} continue
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 5 "pin $pin of an earlier attempt is not in the database"
            }
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        close $stream
    }
    # Last attempt: every net from its guides, with pin access as in the first route
    if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $changed] cells added, resized or moved: [lsort [dict keys $changed]]"
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental

    if {[dict size $changed] || [dict size $touched]} {
        set_routing_layers -signal $layer_range -clock $layer_range
        detailed_route -output_drc $drc_report -verbose 1
        puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
    } else {
        puts "eco: nothing changed, so the routing stands"
    }
}

# The ECO may cost setup no more than this at the slow corner.
proc eco_check_setup {before {limit_ps 10}} {
    set after [sta::worst_slack -corner slow -max]
    if {$after < $before - $limit_ps} {
        utl::error FLW 4 [format "setup slack fell from %.1f to %.1f ps at the slow corner" $before $after]
    }
}

# Drivers of nets still over the slew limit
# repair_design judges a net by its Steiner tree, and a net that routing detours around the band can
# carry five times that wire, so such a net keeps its slew. Its driver is upsized in the same
# threshold flavour until the net is 10% inside the limit. Returns the driver pins that have no larger
# size, and partition outputs, which get a buffer beside them instead. Clock nets are left to the tree.
proc upsize_slew_drivers {report} {
    report_check_types -max_slew -violators > $report
    set drivers {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-} $line -> name limit]} {
            foreach driver [sta::net_driver_pins [get_nets -of_objects [get_pins $name]]] {
                dict set drivers [get_full_name $driver] [list $driver $limit]
            }
        }
    }
    close $file
    set upsized 0
    set unbuffered {}
    dict for {name entry} $drivers {
        lassign $entry pin limit
        set net [get_nets -of_objects $pin]
        if {[$pin is_top_level_port] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set inst [$pin instance]
        set larger {}
        if {[regexp {^([A-Z0-9]+)x(\d+)f?_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> base strength flavour]} {
            foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
                if {[regexp "^${base}x(\\d+)f?_" [get_name $candidate] -> size] && $size > $strength} {
                    lappend larger [list $size [get_name $candidate]]
                }
            }
        }
        if {![llength $larger]} {
            lappend unbuffered $pin
            continue
        }
        foreach candidate [lsort -unique -integer -index 0 $larger] {
            replace_cell $inst [lindex $candidate 1]
            set worst [tcl::mathfunc::max {*}[lmap other [get_pins -of_objects $net] {get_property $other slew_max}]]
            if {$worst <= 0.9 * $limit} break
        }
        incr upsized
    }
    puts "slew: [dict size $drivers] drivers of nets over the limit, $upsized upsized, [llength $unbuffered] to buffer"
    return $unbuffered
}

# A buffer beside each driver pin, taking all of its loads
proc buffer_drivers {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin $pins {
        set loads [lsearch -all -inline -not -exact [get_pins -of_objects [get_nets -of_objects $pin]] $pin]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R -buffer_name slew_buffer -net_name slew_net \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# A net over the slew limit whose driver has no larger size: its far half of loads takes a buffer
proc split_slew_net {pin index} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_full_name $load] eq [get_full_name $pin]} continue
        set box [[sta::sta_to_db_pin $load] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $load]
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap load $far {lindex $load 3}] -location [list $x $y] \
        -buffer_name slew_split_$index -net_name slew_split_net_$index
    puts [format "eco: %s split, %d of %d loads behind slew_split_%d at (%.1f, %.1f)" [get_full_name $pin] \
        [llength $far] [llength $loads] $index $x $y]
}
