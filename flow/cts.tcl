# Clock tree, timing repair at the slow and fast corners, detailed placement
source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
source flow/hold_pad.tcl
source flow/tree_report.tcl
set level $::env(LEVEL)
read_db build/$level/4_3_stitch.odb
source flow/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers and the scan enable tree
# The functional SDC holds scan_en at 0, so buffer_ports and repair would leave its 5,000 loads on the
# port and shift would break every slew limit. Case analysis is lifted for these two steps and comes
# back with the SDC after the tree. The clock port is left to the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -max_utilization 90
detailed_placement

# Macro clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the flops that
# exchange data with them. Their pins are taken off here and hung on the register tree once it is built.
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk"

# Clock gates in SLVT
# Synthesis leaves the gates in RVT, which puts about 12 ps more on every gated branch than SLVT.
# The latest branch sets the arrival that the rest of the tree is delayed to below.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    }
}

# Tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# Macro clock pins beside the register leaves
# A macro clock pin loads 25 fF, as much as forty flops, so it gets a buffer of its own on the net that
# feeds the nearest leaf buffer. It then sits one buffer below the same branch as the flops around it.
# Only leaves that reach clk through buffers alone qualify, because a leaf below a clock gate would
# hand the macro a gated clock.
proc reaches_clock_port {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst $driver
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops && [reaches_clock_port $driver]} {
        lappend leaves [list $driver {*}[$driver getLocation]]
    }
}
set macro_buffer [[ord::get_db] findMaster $cts_root_buffer]
set count 0
foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 6 "no ungated leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set name "clkbuf_macro_$count"
    incr count
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # The buffer starts 2 um off the pin edge, inside the room that the keep-out held.
    set inst_box [[$iterm getInst] getBBox]
    set side [expr {$x - [$inst_box xMin] < [$inst_box xMax] - $x ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s, beside leaf %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $name [$best getName]]
}
global_connect

# Leaves to one arrival
# The tree builder matches the gated subtrees to the register tree with whole delay buffers, chosen
# before the subtrees are finished, which left the gates' registers 60 ps apart at SS (run 08).
# Its delay buffers come out, and every leaf is delayed instead, by measured arrival, to the later
# of the latest leaf and the common insertion below.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers $inst
    }
}
foreach inst $delay_buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}
puts "cts: [llength $delay_buffers] delay buffers of the tree builder removed"

# A clock path, as the input pins of the cells that drive a pin, from the leaf up
proc clock_path {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![info exists ::clock_path($name)]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set ::clock_path($name) {}
        } else {
            set inst [$driver instance]
            set input [$inst find_pin [expr {[string match ICG* [get_property $inst ref_name]] ? "CLK" : "A"}]]
            set ::clock_path($name) [list $input {*}[clock_path $input]]
        }
    }
    return $::clock_path($name)
}

# Registers are grouped by leaf. A register on a net that also feeds the tree is a group of its own.
# {group} -> {clock path from the group's own pin up, mean arrival at SS in ps}
proc leaf_arrivals {} {
    estimate_parasitics -placement
    array unset ::clock_path
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set inner {}
    dict for {pin corners} $latencies {
        foreach node [clock_path $pin] {
            dict set inner [get_full_name [get_nets -of_objects $node]] 1
        }
    }
    set times {}
    set paths {}
    dict for {pin corners} $latencies {
        set path [clock_path $pin]
        if {[dict exists $inner [get_full_name [get_nets -of_objects $pin]]]} {
            set path [list $pin {*}$path]
        }
        set group [get_full_name [lindex $path 0]]
        dict lappend times $group [expr {[dict get $corners slow] * 1e12}]
        dict set paths $group $path
    }
    set groups {}
    dict for {group values} $times {
        dict set groups $group [list [dict get $paths $group] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    return $groups
}

# Each round walks the tree from the clk port down. A node whose leaves all lag the target by more
# than the tolerance, beyond what the nodes above it are given, gets buffers in front of it, one for
# each step of twice the tolerance.
set step_ps [expr {2 * $cts_branch_tolerance_ps}]
set delays 0
for {set round 0} {$round < 6} {incr round} {
    set groups [leaf_arrivals]
    set means {}
    dict for {group leaf} $groups {
        lappend means [lindex $leaf 1]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$means]
    }
    set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
    set start [dict get [::clock_arrival::at_vertex [lindex [$root_pin vertices] 0] rise] clk slow]
    set target [expr {max($latest, $start * 1e12 + $clock_insertion_target_ps)}]
    set lag {}
    set parent {}
    set node_pin {}
    set depth {}
    dict for {group leaf} $groups {
        lassign $leaf path mean
        set above ""
        set height 0
        foreach node [lreverse $path] {
            set name [get_full_name $node]
            if {![dict exists $lag $name] || $target - $mean < [dict get $lag $name]} {
                dict set lag $name [expr {$target - $mean}]
            }
            dict set parent $name $above
            dict set node_pin $name $node
            dict lappend depth $height $name
            set above $name
            incr height
        }
    }
    set given {}
    set added 0
    foreach height [lsort -integer [dict keys $depth]] {
        foreach name [lsort -unique [dict get $depth $height]] {
            set above [dict get $parent $name]
            set covered [expr {$above eq "" ? 0 : [dict get $given $above]}]
            set count 0
            if {[dict get $lag $name] - $covered > $cts_branch_tolerance_ps} {
                set count [expr {max(1, round(([dict get $lag $name] - $covered) / $step_ps))}]
            }
            dict set given $name [expr {$covered + $count * $step_ps}]
            set pin [dict get $node_pin $name]
            for {set index 0} {$index < $count} {incr index} {
                lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
                insert_buffer -buffer_cell $cts_delay_buffer -load_pins [list $pin] -location [list [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}]] -buffer_name clkdelay_$delays -net_name clkdelay_net_$delays
                set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                set pin [[$driver instance] find_pin A]
                incr delays
                incr added
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match clkdelay_net_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts [format "cts: round %d, %d leaves, mean arrival %.1f to %.1f ps against %.1f, %d buffers added" $round \
        [dict size $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $added]
    if {!$added} break
}
puts "cts: $delays leaf delay buffers"

# Keep-outs off
# The hard blockages beside the macro pin edges kept logic away until now. Hold buffers may use the room.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [report_tree tree]

# Common insertion
# Both partitions are built to one insertion delay at the slow corner, so that the top's matched taps
# give matched registers. The leaves above were already delayed to it, so this only catches a tree
# that came out short of the tolerance.
set pads 0
while {$clock_insertion_target_ps - $insertion > $clock_insertion_tolerance_ps && $pads < 6} {
    set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
    lassign [[sta::sta_to_db_inst [$root_pin instance]] getLocation] x y
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets clk] -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name clkbuf_pad_$pads -net_name clk_pad_$pads
    foreach net [$block getNets] {
        if {[string match clk_pad_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    incr pads
    estimate_parasitics -placement
    set insertion [report_tree pad$pads]
}
report_clock_skew -setup
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min

# Setup, then hold at both corners
repair_design -max_utilization 90
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 90
pad_hold $hold_margin_ps $hold_cell
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -max_passes 5

# Detailed placement
# optimize_mirroring gives different results from the same database in a session that has run the
# threaded steps above, so it runs in a session of its own (flow/mirror.tcl) on the database below.
detailed_placement
check_placement -verbose
write_db build/$level/5_0_tree.odb
