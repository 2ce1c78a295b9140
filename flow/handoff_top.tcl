# Views of the routed top at one corner: Liberty and SPEF, and at the typical corner the abstract and netlist
set top_reads_partitions 1
source flow/corner_top.tcl
source flow/final_steps.tcl
set_thread_count 2
read_db $::env(DB)
set views build/copp_top/views
file mkdir $views

# Constraints without driving cells
# write_timing_model counts a clock port's driving cell into every arc, which would hide hold at the
# chip level, so the model is written from a copy of the functional SDC without them.
set source [open constraints/copp_top_func.sdc]
set copy [open $views/copp_top.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# Parasitics, as the final stage extracts them
# The platform gives M8 and M9 no resistance, so they take the extraction rules' figures. ASAP7 has one
# set of rules, so the three corners' SPEF differ only in name.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/copp_top_$corner.spef
read_spef $views/copp_top_$corner.spef

# Timing model
set ::clock_tree_built 1
read_sdc $views/copp_top.sdc
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min
write_timing_model -library_name copp_top_$corner $views/copp_top_$corner.lib

# Mean clock arrival at this corner, from which the top's port budgets count
# The same measure as the SDC's at_mean_arrival, over the registers, memories and partition clock pins
# that each clock reaches. One line a clock: name, arrival in ps, clock pins.
set stream [open $views/copp_top_$corner.arrival w]
foreach clock {clk mgmt_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        utl::error FLW 51 "$clock: expected the mean clock arrival at one corner, got [dict size $means]"
    }
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    puts $stream [format "%s %.1f %d" $name $mean [dict size $pins]]
    puts [format "arrival: %s mean %.1f ps over %d clock pins" $name $mean [dict size $pins]]
}
close $stream

# Abstract and netlist, once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/copp_top.lef
    write_logic_netlist $views/copp_top.v

    # Notch left open
    # The abstract covers the bounding box on every layer, but the notch belongs to the CPU queue manager,
    # so each obstruction is cut back to the outline, one rectangle for each band between its corners.
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set outline {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]]
    }
    if {[lindex $outline 0] ne [lindex $outline end]} {
        lappend outline [lindex $outline 0]
    }
    set heights [lsort -real -unique [lmap point $outline {lindex $point 1}]]
    set cover {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach start [lrange $outline 0 end-1] end [lrange $outline 1 end] {
            lassign $start x_start y_start
            lassign $end x_end y_end
            if {$x_start == $x_end && $middle > min($y_start, $y_end) && $middle < max($y_start, $y_end)} {
                lappend crossings $x_start
            }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend cover "$left $low $right $high"
        }
    }

    set channel [open $views/copp_top.lef]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set edited {}
    set in_obstructions 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstructions 1
        } elseif {[string trim $line] eq "END"} {
            set in_obstructions 0
        }
        if {$in_obstructions && [string match "*RECT*" $line]} {
            foreach rectangle $cover {
                lappend edited "     RECT  $rectangle ;"
            }
        } else {
            lappend edited $line
        }
    }
    set channel [open $views/copp_top.lef w]
    puts $channel [join $edited "\n"]
    close $channel
    puts "abstract: obstructions cut back to [llength $cover] rectangles: [join $cover {, }]"
}
