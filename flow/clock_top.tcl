# Clock tree queries shared by the top's tree and tap report scripts
source flow/insertion.tcl

# The H-tree tap above a register clock pin, found by walking the drivers up the clock network
proc tap_of {pin} {
    global tap_cache
    set net [[sta::sta_to_db_pin $pin] getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists tap_cache($name)]} {
            set tap $tap_cache($name)
            break
        }
        lappend visited $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set tap ""
            break
        }
        set inst [$driver getInst]
        if {[string match htree_tap_* [$inst getName]]} {
            set tap [string range [$inst getName] 10 end]
            break
        }
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL"} {
            set tap ""
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        set tap ""
    }
    foreach name $visited {
        set tap_cache($name) $tap
    }
    return $tap
}

# Register clock pins of clk grouped by tap: a dict of tap to pins
# The partitions and the memory count as registers to the timer, and are left out.
proc register_groups {} {
    set groups {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set tap [tap_of $pin]
        if {$tap ne ""} {
            dict lappend groups $tap $pin
        }
    }
    return $groups
}

# Earliest and latest rising arrival at some pins in ps, and how many pins the clock does not reach
# In shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the registers
# behind one are counted apart.
proc arrival_range {pins} {
    set times {}
    set untimed 0
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        } else {
            incr untimed
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $untimed]
}

# Insertion inside a partition at the session's corner: its mean register latency, measured when its view
# was written (flow/insertion.tcl)
proc partition_insertion {partition corner} {
    lassign [partition_views $partition $corner] lef lib
    return [read_insertion $lib]
}

# Mean register arrival inside the partitions at the session's corner: the arrival at each partition's
# clk pin plus the middle of its view's clock tree paths, averaged over the five partitions
proc partition_mean_arrival {corner} {
    set total 0.0
    set count 0
    foreach inst [get_cells -filter "ref_name=~copp_*"] {
        set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
        set total [expr {$total + $arrival + [partition_insertion [get_property $inst ref_name] $corner]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc tap_location {tap} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findInst htree_tap_$tap] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The root pin of a register's branch: the clock pin of the gate above it or the input of its group's
# free buffer
proc branch_root {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $name/CLK
        }
        if {[string match htree_free_* $name]} {
            return $name/A
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Register clock pins of clk grouped by branch root: a dict of root pin to register pins
proc register_branches {} {
    set branches {}
    dict for {tap pins} [register_groups] {
        foreach pin $pins {
            dict lappend branches [branch_root $pin] $pin
        }
    }
    return $branches
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay buffers ahead of every branch root until its registers' mean arrival is within half a buffer
# of the target. A branch later than the target is left as it is and reported.
proc balance_branches {target parasitics {prefix htree_delay}} {
    global top_delay_buffer
    set added 0
    dict for {root pins} [register_branches] {
        set step 15.0
        set pin [get_pins $root]
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        for {set count 0} {$count < 12} {incr count} {
            set mean [mean_arrival $pins]
            if {$target - $mean < $step / 2} {
                break
            }
            set net_name [string map {htree_ clk_} $prefix]_$added
            insert_buffer -buffer_cell $top_delay_buffer -load_pins [list $pin] -location $location \
                -buffer_name ${prefix}_$added -net_name $net_name
            name_driver $root ${prefix}_$added $net_name
            incr added
            estimate_parasitics -$parasitics
            set step [expr {max(5.0, [mean_arrival $pins] - $mean)}]
        }
    }
    return $added
}

proc report_branches {target} {
    dict for {root pins} [register_branches] {
        lassign [arrival_range $pins] earliest latest
        puts [format "branch %-45s %4d registers, mean %6.1f (%+.1f), %6.1f to %6.1f ps" $root [llength $pins] \
            [mean_arrival $pins] [expr {[mean_arrival $pins] - $target}] $earliest $latest]
    }
}

# Arrival at every tap at the session's worst corner: a partition's clk pin, or a group's tap buffer output
proc tap_arrivals {} {
    set arrivals {}
    foreach inst [get_cells htree_tap_*] {
        set tap [string range [get_full_name $inst] 10 end]
        set pin [tap_pin $tap]
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            utl::error FLW 21 "tap $tap has no clock arrival at $pin"
        }
        dict set arrivals $tap $arrival
    }
    return $arrivals
}

# The pin at which a tap is measured: a partition's clk pin, or for a register group the output of its
# tap buffer, or of the last compensation buffer behind it
proc tap_pin {tap} {
    if {[string match u_* $tap]} {
        return $tap/clk
    }
    set count [llength [get_cells -quiet htree_comp_${tap}_*]]
    return [expr {$count ? "htree_comp_${tap}_[expr {$count - 1}]/Y" : "htree_tap_$tap/Y"}]
}

# Arrival at every tap at one corner of the session, in ps
# A session with several corners gives arrival_max_rise at the slowest only, so each corner is read on
# its own (late_arrival), as the tap report reads it in a session of one corner.
proc tap_arrivals_at {corner} {
    set arrivals {}
    foreach inst [get_cells htree_tap_*] {
        set tap [string range [get_full_name $inst] 10 end]
        dict set arrivals $tap [late_arrival [get_pins [tap_pin $tap]] $corner]
    }
    return $arrivals
}

# Late rising clock arrival at a pin at one corner, in ps: arrival_max_rise of a session that has only
# that corner, from the signoff SDC library's ::clock_arrival::edges on updated arrivals
proc late_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list clk $corner rise]
    if {![dict exists $times $key]} {
        utl::error FLW 78 "no late $corner clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $key]]
}

# Tap spread at each corner of the session (the global list corners): a dict of corner to spread
# The taps must be within 20 ps of each other at every corner, and the delay buffers and wires behind
# the taps scale differently from one corner to another, so taps matched at SS can spread further at FF.
proc tap_spreads {} {
    global corners
    set spreads {}
    foreach corner $corners {
        dict set spreads $corner [tap_spread [tap_arrivals_at $corner]]
    }
    return $spreads
}
proc worst_tap_spread {} {
    return [tcl::mathfunc::max {*}[dict values [tap_spreads]]]
}

# Tap compensation on the routed tree
# Early taps get delay buffers right behind their tap buffer, one at a time and the earliest tap
# first, until each comes within half a buffer's delay (as last measured) of the latest tap. The buffers go behind the tap buffer and not ahead of it, so
# that the long trunk nets keep their pins, and with them their routes along the trunk guides and
# their extracted parasitics in this session. The short net that each buffer splits is estimated
# without its wire until the ECO's extraction. Returns the names of the added buffers.
proc compensate_taps {cells tolerance} {
    set arrivals [tap_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set fast_latest [tcl::mathfunc::max {*}[dict values [tap_arrivals_at fast]]]
    puts [format "taps: latest tap at %.1f ps at SS and %.1f ps at FF" $latest $fast_latest]
    set added {}
    foreach {tap arrival} [lsort -real -stride 2 -index 1 $arrivals] {
        set count 0
        set pin [get_pins [tap_pin $tap]]
        set distance [tap_distance $pin $latest $fast_latest]
        while {$latest - $arrival > $tolerance} {
            if {$count == 4} {
                utl::error FLW 22 "tap $tap still at $arrival ps after four delay buffers"
            }
            set buffer [insert_tap_delay $tap $count [lindex $cells 0]]
            lappend added $buffer
            set pin [get_pins [tap_pin $tap]]

            # A buffer's delay follows the load that it drives, from 10 ps on a register branch to
            # 30 ps on a partition's pin wire, and each cell's delay scales differently from SS to FF.
            # Each cell is tried, and the one that brings the tap nearest the latest tap at both
            # corners (the larger of the two distances) is kept.
            set before $distance
            set best ""
            foreach cell $cells {
                replace_cell $buffer $cell
                set trial [tap_distance $pin $latest $fast_latest]
                if {$best eq "" || $trial < $distance} {
                    set best $cell
                    set distance $trial
                    set arrival [get_property $pin arrival_max_rise]
                }
            }
            replace_cell $buffer $best

            # The shortest step is 14 to 22 ps, so a tap a few ps early keeps no buffer that would
            # take it further from the latest than it was before.
            if {$distance >= $before} {
                remove_tap_delay $buffer
                set added [lrange $added 0 end-1]
                set distance $before
                set arrival [get_property [get_pins [tap_pin $tap]] arrival_max_rise]
                break
            }
            incr count
        }
        puts [format "taps: %-9s %6.1f ps to %6.1f ps at SS, %d delay buffers, %.1f ps from the latest at SS or FF" \
            $tap [dict get $arrivals $tap] $arrival $count $distance]
    }
    return $added
}

# How far a tap pin lies from the latest tap: the larger of its distances at SS and at FF
proc tap_distance {pin latest fast_latest} {
    return [expr {max(abs($latest - [late_arrival $pin slow]), abs($fast_latest - [late_arrival $pin fast]))}]
}
# Tap retune on the extracted tree
# The first round's delay buffers were chosen while their nets had no wires, and once routed some taps
# came out 3 to 7 ps later than predicted (group2 at 231.2 ps against 224.0 ps, run 16), while the
# smallest delay buffer adds 18 ps or more. With every net extracted, the branch, pad, tap and delay
# buffers of the latest or the earliest tap at SS or at FF take another threshold flavour, one at a
# time, until the larger of the spreads at SS and at FF is within the goal or no swap narrows it. The flavours share one layout, so every wire stays
# as routed and each step is timed on its extraction. A change of size moved the pins, and the ECO's
# router then took two branch runs down to M2 and M4, 40 to 50 ps later than timed. No tap's slew may
# rise above the worst tap slew before the retune. A swap moves every register behind its tap, so it
# must also leave every partition budget pin at its floor at FF taken before the retune (budget_guard,
# flow/budgets_top.tcl). The swap that narrows the spread most and passes is taken. Returns the swapped
# buffers.
proc retune_taps {flavours goal records limits} {
    global corners
    set slew_limit [tcl::mathfunc::max {*}[dict values [tap_slews]]]
    set figures [budget_snapshot $records]
    set swapped {}
    while 1 {
        set spread [worst_tap_spread]
        if {$spread <= $goal} {
            break
        }
        set ends {}
        foreach corner $corners {
            set order [lsort -real -stride 2 -index 1 [tap_arrivals_at $corner]]
            lappend ends [lindex $order end-1] [lindex $order 0]
        }
        set trials {}
        foreach tap [lsort -unique $ends] {
            foreach buffer [lmap cell [get_cells -quiet "htree_branch_$tap htree_pad_$tap htree_tap_$tap htree_comp_${tap}_*"] {get_full_name $cell}] {
                set original [get_property [get_cells $buffer] ref_name]
                regsub {_ASAP7_75t_[A-Z]+$} $original {} base
                foreach flavour $flavours {
                    set cell ${base}_ASAP7_75t_$flavour
                    if {$cell eq $original || [[ord::get_db] findMaster $cell] eq "NULL"} {
                        continue
                    }
                    replace_cell $buffer $cell
                    set trial [worst_tap_spread]
                    if {$trial < $spread - 0.1 && [tcl::mathfunc::max {*}[dict values [tap_slews]]] <= $slew_limit} {
                        lappend trials [list $trial $buffer $cell $original]
                    }
                }
                replace_cell $buffer $original
            }
        }
        set best ""
        foreach entry [lsort -real -index 0 $trials] {
            lassign $entry trial buffer cell original
            replace_cell $buffer $cell
            lassign [budget_guard $records $limits $figures min] trial_figures broken
            if {$broken eq ""} {
                set best $entry
                set figures $trial_figures
                break
            }
            puts [format "taps: %s to %s left out by the budget guard, %s" $buffer $cell $broken]
            replace_cell $buffer $original
        }
        if {$best eq ""} {
            break
        }
        lappend swapped [lindex $best 1]
        puts [format "taps: %s to %s, spread %.1f to %.1f ps" [lindex $best 1] [lindex $best 2] $spread [lindex $best 0]]
    }
    return [lsort -unique $swapped]
}
proc tap_slews {} {
    set slews {}
    foreach inst [get_cells htree_tap_*] {
        set tap [string range [get_full_name $inst] 10 end]
        dict set slews $tap [get_property [get_pins [tap_pin $tap]] slew_max_rise]
    }
    return $slews
}
proc tap_spread {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc remove_tap_delay {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
# A buffer taken off, and what puts an equal one back ahead of the same loads
proc take_off_buffer {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set undo [list [[$inst getMaster] getName] $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    remove_tap_delay $buffer
    return $undo
}

# The buffer goes back under a new name, as a new cell that the ECO's placement legalizes. Under its
# old name the placement took it as unchanged and locked it where a resized neighbour had grown into.
proc put_back_buffer {undo name net_name} {
    lassign $undo master loads x y
    set pins [lmap load $loads {get_pins $load}]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $net_name
    name_driver [get_full_name [lindex $pins 0]] $name $net_name
}

proc insert_tap_delay {tap index cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [expr {$index ? "htree_comp_${tap}_[expr {$index - 1}]" : "htree_tap_$tap"}]
    set net [[[$block findInst $driver] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    $net setDoNotTouch 0
    lassign [[$block findInst htree_tap_$tap] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name htree_comp_${tap}_$index -net_name clk_comp_${tap}_$index
    name_driver [lindex $loads 0] htree_comp_${tap}_$index clk_comp_${tap}_$index
    return htree_comp_${tap}_$index
}

# insert_buffer appends a number to the names that it is given, so the buffer that it put ahead of a
# pin and the buffer's net are renamed after it.
proc name_driver {pin name net_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {![[[$net getFirstOutput] getInst] rename $name] || ![$net rename $net_name]} {
        utl::error FLW 65 "$name or $net_name is already taken"
    }
}

# Mean of early and late clock arrival at a pin at one corner, in ps
# The signoff SDC library's ::clock_arrival::at_vertex gives it per corner, from updated arrivals.
proc mid_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        utl::error FLW 64 "no $corner clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Mean register arrival of a partition instance at a corner: the mean arrival at its clk pin plus the
# mean register latency that its view records
proc partition_mean_at {inst corner} {
    return [expr {[mid_arrival [get_pins $inst/clk] $corner] \
        + [partition_insertion [get_property [get_cells $inst] ref_name] $corner]}]
}

# The partitions' mean register arrival at a corner, each partition instance counted once
proc partition_mean_mid {corner} {
    set times [lmap inst [get_cells -filter "ref_name=~copp_*"] {partition_mean_at [get_full_name $inst] $corner}]
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc branch_mean_mid {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [mid_arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Branch delay buffers above a branch root pin, nearest the root first: the tree stage's htree_delay
# buffers and the ECO's htree_rebalance and htree_fast buffers, as long as each drives the next alone
proc branch_delays {root} {
    set net [[sta::sta_to_db_pin [get_pins $root]] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^htree_(delay|rebalance|fast)} [$inst getName]]
                || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# One more delay buffer right above a branch root, beside the root's cell
proc add_branch_delay {root name net_name {cell ""}} {
    global top_delay_buffer
    if {$cell eq ""} {
        set cell $top_delay_buffer
    }
    set pin [get_pins $root]
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name $net_name
    name_driver $root $name $net_name
}

# Register branches back at the common insertion after the taps have moved
# The tap compensation delays a tap, and the tap retune changes it, after the tree's branch delay
# buffers had matched each branch of the top's registers to the partitions' mean arrival on placement
# estimates. In run 19 that left group7's registers 48 ps late and group2's access-gate branch 24 ps
# early at SS. Each branch therefore gives up the delay buffer nearest its root while its registers'
# mean arrival at SS (early and late averaged, as the partitions' target) is later than the target
# by more than half the last step, and takes one more while it is earlier by as much. A step stays
# only if it brings the branch nearer the target, the worst setup slack at SS stays at or above the
# lower of its value before and setup_floor, and every partition budget pin keeps the floor at FF
# taken before the compensation (budget_guard, flow/budgets_top.tcl). A BUFx4 step moves a branch 13 to
# 15 ps at FF, as far as the FF match's own steps, and a branch that captures a partition's outputs
# would otherwise take them past their minimum here. The maximum side is left to the budget repair
# that follows, since this match brings the registers back to where the maximum budgets count from. Every branch keeps one delay buffer, so the tap
# and compensation nets keep their pins, and a branch stops after six steps. Why each branch stopped
# goes into branch_stops. Returns the buffers taken off and added.
proc rebalance_branches {target prefix setup_floor records limits} {
    global branch_stops
    set removed 0
    set added 0
    set serial 0
    set floor [expr {min([sta::worst_slack -corner slow -max], $setup_floor)}]
    set figures [budget_snapshot $records]
    dict for {root pins} [register_branches] {
        set step 15.0
        set before [branch_mean_mid $pins slow]
        set stop "six steps"
        for {set count 0} {$count < 6} {incr count} {
            set mean [branch_mean_mid $pins slow]
            set off [expr {$mean - $target}]
            if {abs($off) < $step / 2} {
                set stop "within half a step"
                break
            }
            set chain [branch_delays $root]
            if {$off > 0} {
                if {[llength $chain] < 2} {
                    set stop "one delay buffer left"
                    break
                }
                set undo [take_off_buffer [lindex $chain 0]]
            } else {
                set buffer ${prefix}_[incr serial]
                add_branch_delay $root $buffer ${prefix}_net_$serial
            }
            set trial [branch_mean_mid $pins slow]
            set stop [expr {abs($trial - $target) >= abs($off) ? "no gain at SS"
                : [sta::worst_slack -corner slow -max] < $floor ? "setup floor" : ""}]
            if {$stop eq ""} {
                lassign [budget_guard $records $limits $figures min] trial_figures broken
                if {$broken ne ""} {
                    set stop "budget guard, $broken"
                }
            }
            if {$stop ne ""} {
                if {$off > 0} {
                    incr serial
                    put_back_buffer $undo ${prefix}_$serial ${prefix}_net_$serial
                } else {
                    remove_tap_delay $buffer
                }
                break
            }
            set figures $trial_figures
            set stop "six steps"
            if {$off > 0} {
                incr removed
            } else {
                incr added
            }
            set step [expr {max(5.0, abs($trial - $mean))}]
        }
        dict set branch_stops $root slow $stop
        set after [branch_mean_mid $pins slow]
        puts [format "branches: %-45s %4d registers, mean %6.1f to %6.1f ps (%+.1f), %d delay buffers, stopped: %s" $root \
            [llength $pins] $before $after [expr {$after - $target}] [llength [branch_delays $root]] $stop]
    }
    return [list $removed $added]
}

# A kit cell's name without its threshold flavour, and the flavour
proc cell_flavour {cell} {
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> base flavour]} {
        utl::error FLW 68 "$cell has no threshold flavour in its name"
    }
    return [list $base $flavour]
}

proc flavour_cell {cell flavour} {
    set name [lindex [cell_flavour $cell] 0]_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        utl::error FLW 69 "no master $name for the $flavour flavour of $cell"
    }
    return $name
}

# A branch's offsets from the targets at SS and FF, in ps
proc branch_offsets {pins targets} {
    return [list [expr {[branch_mean_mid $pins slow] - [dict get $targets slow]}] \
        [expr {[branch_mean_mid $pins fast] - [dict get $targets fast]}]]
}

# The delay buffers of a branch by flavour, such as "5 L 2 SL"
proc branch_flavours {root} {
    set counts {}
    foreach buffer [branch_delays $root] {
        dict incr counts [lindex [cell_flavour [get_property [get_cells $buffer] ref_name]] 1]
    }
    return [join [lmap {flavour count} $counts {list $count $flavour}]]
}

# Register branches at FF
# The branch delay buffers are LVT BUFx4, whose delay at SS is about 1.86 times their delay at FF at
# that load, while the partitions' SLVT trees with their wires scale by about 1.54. Matched at SS, the
# top's registers therefore arrive early at FF, 6.8 to 28.7 ps in run 21. An SLVT BUFx4 scales by 1.70
# and an RVT one by 2.09, and no buffer or hold cell of the kit comes nearer 1.54 than the largest
# SLVT buffers (1.67). A branch earlier at FF than the tolerance takes one more SLVT delay buffer at
# its root and gives its other delay buffers the SLVT flavour, root first, while that brings its mean
# arrival at SS back towards where it was, which moves it about 6 ps later at FF for six buffers. A
# branch later than the tolerance gives up the delay buffer at its root and gives the others the next
# slower flavour (SLVT to LVT, LVT to RVT) in the same way. A swapped buffer keeps its footprint and
# pins, but the ECO's incremental route takes the wires off its nets, so the buffer on the tap's net,
# farthest from the root, keeps its flavour. A step stays only if it brings the branch 1 ps or more
# nearer its target at FF, leaves it within the SS tolerance or no further from the SS target than it
# was, keeps the worst setup at SS and the worst hold at FF at their floors, and leaves every
# partition budget pin within the limits taken before the tap compensation (budget_guard,
# flow/budgets_top.tcl). The partitions' minimum budgets are the contract, so a branch that captures
# a partition's outputs stops before it takes more of their hold margin than the top's share of it.
# Every branch keeps one delay buffer, and a branch stops after six steps. Why each branch stopped
# goes into branch_stops. Returns the number of steps that stayed.
proc match_branches_fast {targets prefix setup_floor hold_floor records limits} {
    global top_branch_tolerance_ps top_branch_fast_tolerance_ps top_branch_fast_buffer branch_stops
    foreach corner {slow fast} {
        if {![dict exists $targets $corner]} {
            utl::error FLW 70 "match_branches_fast: no target at the $corner corner"
        }
    }
    set branches [register_branches]
    if {![dict size $branches]} {
        utl::error FLW 71 "match_branches_fast: the top has no register branches"
    }
    set figures [budget_snapshot $records]
    set setup_floor [expr {min([sta::worst_slack -corner slow -max], $setup_floor)}]
    set hold_floor [expr {min([sta::worst_slack -corner fast -min], $hold_floor)}]
    set steps 0
    set serial 0
    dict for {root pins} $branches {
        if {![llength [branch_delays $root]]} {
            utl::error FLW 73 "match_branches_fast: branch $root has no delay buffer"
        }
        set offsets [branch_offsets $pins $targets]
        set before $offsets
        set stop "six steps"
        for {set count 0} {$count < 6} {incr count} {
            lassign $offsets slow_off fast_off
            if {abs($fast_off) <= $top_branch_fast_tolerance_ps} {
                set stop "within tolerance"
                break
            }
            set chain [branch_delays $root]
            if {$fast_off < 0} {
                set added ${prefix}_[incr serial]
                add_branch_delay $root $added ${prefix}_net_$serial $top_branch_fast_buffer
                set swapped [swap_towards $pins $targets $slow_off [lrange $chain 0 end-1] {L SL R L}]
            } else {
                if {[llength $chain] < 2} {
                    set stop "one delay buffer left"
                    break
                }
                set undo [take_off_buffer [lindex $chain 0]]
                set swapped [swap_towards $pins $targets $slow_off [lrange $chain 1 end-1] {SL L L R}]
            }
            lassign [branch_offsets $pins $targets] trial_slow trial_fast
            set stop [expr {abs($trial_fast) > abs($fast_off) - 1.0 ? "no gain at FF"
                : abs($trial_slow) > max($top_branch_tolerance_ps, abs($slow_off)) ? "SS off its target"
                : [sta::worst_slack -corner slow -max] < $setup_floor ? "setup floor"
                : [sta::worst_slack -corner fast -min] < $hold_floor ? "hold floor" : ""}]
            if {$stop eq ""} {
                lassign [budget_guard $records $limits $figures] trial_figures broken
                if {$broken ne ""} {
                    set stop "budget guard, $broken"
                }
            }
            if {$stop ne ""} {
                foreach {buffer cell} $swapped {
                    replace_cell $buffer $cell
                }
                if {$fast_off < 0} {
                    remove_tap_delay $added
                } else {
                    incr serial
                    put_back_buffer $undo ${prefix}_$serial ${prefix}_net_$serial
                }
                break
            }
            set figures $trial_figures
            set stop "six steps"
            set offsets [list $trial_slow $trial_fast]
            incr steps
        }
        dict set branch_stops $root fast $stop
        puts [format "branches fast: %-45s %4d registers, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF, %d steps, stopped: %s, delay buffers %s" \
            $root [llength $pins] [lindex $before 0] [lindex $offsets 0] [lindex $before 1] [lindex $offsets 1] $count \
            $stop [branch_flavours $root]]
    }
    return $steps
}

# Why each branch's match stopped at SS and FF, one line a branch, for the routed timing session
proc write_branch_stops {file} {
    global branch_stops
    set stream [open $file w]
    dict for {root reasons} $branch_stops {
        foreach corner {slow fast} {
            if {[dict exists $reasons $corner]} {
                puts $stream [list $root $corner [dict get $reasons $corner]]
            }
        }
    }
    close $stream
}

# Flavour swaps of a branch's delay buffers, in order, while each brings the branch's offset at SS
# nearer the given one; flavours maps each flavour to its next. Returns the swapped buffers and their
# cells before.
proc swap_towards {pins targets slow_off buffers flavours} {
    set swapped {}
    set off [lindex [branch_offsets $pins $targets] 0]
    foreach buffer $buffers {
        set cell [get_property [get_cells $buffer] ref_name]
        set flavour [lindex [cell_flavour $cell] 1]
        if {![dict exists $flavours $flavour]} {
            continue
        }
        replace_cell $buffer [flavour_cell $cell [dict get $flavours $flavour]]
        set trial [lindex [branch_offsets $pins $targets] 0]
        if {abs($trial - $slow_off) >= abs($off - $slow_off)} {
            replace_cell $buffer $cell
            break
        }
        lappend swapped $buffer $cell
        set off $trial
    }
    return $swapped
}
