# Partition port budgets in the top's own sessions, and their repair in the routed ECO
#
# Each partition was built against budgets for the delay that the top adds outside its ports, counted
# from the partition's mean register latency (its SDC, set_input_delay and set_output_delay {*}$outside).
# Flat timing measures them (checks/port_budgets.tcl); the top's own timing on the partitions' views
# does not see them, since a view's setup arcs hold the partition's own slack and not its budget. In
# run 19 the top met its timing while a slice header pin took 740.5 ps against 670: two HB4xp67 hold
# buffers that the tree stage had put on the feed-through from the top's pin gave 208 ps at SS, and a
# station input into the aggregate partition took 99 ps in one INVx1.
#
# Here each budget pin's figures are taken as flat timing takes them, but with the partition's mean
# register latency from its view (partition_mean_at). A feed-through input, which starts at a top
# port, counts from the SDC's reference pin, and flat timing picks that pin from every register, the
# partitions' too, where the top's own timing picks it from the top's registers. Its figures are
# therefore moved by the partitions' mean arrival less the reference pin's, at each corner. On run
# 19's routed top the worst figure of each timed group came within 5.4 ps of flat timing's, except
# the slice's station outputs, which read 8.9 ps higher here.
source flow/port_groups.tcl

# Latest (max) or earliest (min) arrival, or required time, at a pin over both edges; "" if untimed
proc budget_pin_time {pin side what} {
    set times {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$what eq "arrival"} {
            lappend times $arrival
        } else {
            set slack [get_property $pin slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    if {![llength $times]} {
        return ""
    }
    # The latest arrival, or the earliest required time, binds at SS; the reverse at FF.
    if {$what eq "arrival"} {
        return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

# Whether a pin's driver chain runs back to a top port through one-input cells alone
proc feedthrough_port {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# Every partition pin with a budget: a list of dicts (pin, instance, level, group, direction, max,
# min), and the uncertainties of each level
proc budget_pins {} {
    global budget_uncertainty
    set records {}
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name=~copp_*"] {get_full_name $cell}]] {
        set level [get_property [get_cells $inst] ref_name]
        set sdc_file constraints/${level}_func.sdc
        foreach check {setup hold} {
            if {[catch {sdc_uncertainty $sdc_file $check} value]} {
                utl::error FLW 61 $value
            }
            dict set budget_uncertainty $level $check $value
        }
        if {[catch {sdc_port_groups $sdc_file} groups]} {
            utl::error FLW 62 $groups
        }
        dict for {group sides} $groups {
            lassign $group direction ports
            if {![dict exists $sides max] || ![dict exists $sides min]} {
                utl::error FLW 63 "$sdc_file: $ports have no -max and -min budget"
            }
            foreach pattern $ports {
                foreach pin [get_pins -quiet $inst/$pattern] {
                    set through [expr {$direction eq "input" && [feedthrough_port $pin]}]
                    lappend records [dict create pin [get_full_name $pin] inst $inst level $level \
                        group [lindex $ports 0] direction $direction max [dict get $sides max] min [dict get $sides min] \
                        through $through]
                }
            }
        }
    }
    return $records
}

# The figures of one pin at SS and FF, as flat timing takes them: {max min}, "" where untimed
proc budget_figures {record means} {
    global budget_uncertainty
    set pin [get_pins [dict get $record pin]]
    set inst [dict get $record inst]
    set slow [dict get $means $inst slow]
    set fast [dict get $means $inst fast]
    if {[dict get $record direction] eq "input"} {
        set late [budget_pin_time $pin max arrival]
        set early [budget_pin_time $pin min arrival]
        if {[dict get $record through]} {
            set late [expr {$late eq "" ? "" : $late + [dict get $means reference slow]}]
            set early [expr {$early eq "" ? "" : $early + [dict get $means reference fast]}]
        }
        return [list [expr {$late eq "" ? "" : $late - $slow}] [expr {$early eq "" ? "" : $early - $fast}]]
    }
    set level [dict get $record level]
    set period [get_property [get_clocks clk] period]
    set required_max [budget_pin_time $pin max required]
    set required_min [budget_pin_time $pin min required]
    return [list \
        [expr {$required_max eq "" ? "" : $period + $slow - [dict get $budget_uncertainty $level setup] - $required_max}] \
        [expr {$required_min eq "" ? "" : $fast + [dict get $budget_uncertainty $level hold] - $required_min}]]
}

# Each partition instance's mean register arrival at SS and FF, and under "reference" the shift of a
# feed-through's figures: the partitions' mean arrival less the mean arrival at the reference pin of
# the SDC's port delays
proc budget_means {} {
    if {![info exists ::core] || ![regexp {\-reference_pin (\S+)} $::core -> reference]} {
        utl::error FLW 66 "the SDC's core clock has no reference pin for its port delays"
    }
    set means {}
    foreach inst [lmap cell [get_cells -filter "ref_name=~copp_*"] {get_full_name $cell}] {
        foreach corner {slow fast} {
            dict set means $inst $corner [partition_mean_at $inst $corner]
        }
    }
    foreach corner {slow fast} {
        dict set means reference $corner [expr {[partition_mean_mid $corner] - [mid_arrival $reference $corner]}]
    }
    return $means
}

# Worst and over-budget count of each group at SS and FF, printed with a label
proc report_budgets {label records means margin} {
    set table {}
    foreach record $records {
        lassign [budget_figures $record $means] high low
        set key "[dict get $record level] [dict get $record direction] [dict get $record group]"
        if {![dict exists $table $key]} {
            dict set table $key [list [dict get $record max] [dict get $record min] "" "" 0 0]
        }
        lassign [dict get $table $key] max min worst_max worst_min over under
        if {$high ne ""} {
            set worst_max [expr {$worst_max eq "" ? $high : max($worst_max, $high)}]
            if {$high > $max - $margin} { incr over }
        }
        if {$low ne ""} {
            set worst_min [expr {$worst_min eq "" ? $low : min($worst_min, $low)}]
            if {$low < $min} { incr under }
        }
        dict set table $key [list $max $min $worst_max $worst_min $over $under]
    }
    dict for {key values} $table {
        lassign $values max min worst_max worst_min over under
        puts [format "budgets %s: %-32s max %4s worst %7s (%d within %d ps of it or over), min %s worst %7s (%d below)" \
            $label $key $max [expr {$worst_max eq "" ? "untimed" : [format %.1f $worst_max]}] $over $margin $min \
            [expr {$worst_min eq "" ? "untimed" : [format %.1f $worst_min]}] $under]
    }
}

# The top's cells on the worst path at SS through a budget pin: ahead of an input pin, behind an
# output pin. A list of {instance cell delay}, the slowest first.
proc budget_path_cells {pin_name direction} {
    set ends [find_timing_paths -path_delay max -corner slow -through [get_pins $pin_name] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    # A path's points stay valid only until the next query that updates the timing, so they are copied first.
    set points {}
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            lappend points [list [get_full_name $pin] "" "" [get_property $point arrival]]
        } else {
            set inst [$pin instance]
            lappend points [list [get_full_name $pin] [get_full_name $inst] [get_property $inst ref_name] \
                [get_property $point arrival]]
        }
    }
    set index [lsearch -index 0 -exact $points $pin_name]
    if {$index < 0} {
        return {}
    }
    set part [expr {$direction eq "input" ? [lrange $points 0 $index] : [lrange $points $index end]}]
    set cells {}
    for {set i 1} {$i < [llength $part]} {incr i} {
        lassign [lindex $part [expr {$i - 1}]] previous_pin previous_inst
        lassign [lindex $part $i] pin inst ref arrival
        # A cell's delay runs from its input point to its output point on the path.
        if {$inst ne "" && $inst eq $previous_inst && ![string match copp_* $ref]} {
            lappend cells [list $inst $ref [expr {$arrival - [lindex $part [expr {$i - 1}] 3]}]]
        }
    }
    return [lsort -real -decreasing -index 2 $cells]
}

# Faster cells of the same function: the faster threshold flavours of the same size first, then
# larger sizes up to four times the drive, the smallest first and the same flavour first, none of the
# flow's dont-use cells (impl_dont_use). Sequential cells get none, and neither do hold buffers. An HB
# cell that the slew repair put in as a repeater is a buffer like any other, and takes the BUF cells
# from BUFx2 up: in run 20's first round two HB1xp67 repeaters took 211 ps behind a slice's
# cfg_rdata output.
proc budget_faster_cells {cell {repeater 0}} {
    global budget_masters impl_dont_use
    set pattern {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$}
    if {![regexp $pattern $cell -> function drive flavour] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $function]} {
        return {}
    }
    if {[string match HB* $function]} {
        if {!$repeater} {
            return {}
        }
        set function BUF
        set drive x1
    }
    if {![info exists budget_masters]} {
        set budget_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set name [$master getName]
                if {![regexp $pattern $name -> f d v] || [get_lib_cells -quiet */$name] eq ""} {
                    continue
                }
                set barred 0
                foreach barred_pattern $impl_dont_use {
                    if {[string match $barred_pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred} {
                    dict lappend budget_masters $f [list $name $d $v]
                }
            }
        }
    }
    set speed {R 0 L 1 SL 2}
    if {![dict exists $speed $flavour] || ![dict exists $budget_masters $function]} {
        return {}
    }
    set size [drive_size $drive]
    set ranked {}
    foreach entry [dict get $budget_masters $function] {
        lassign $entry name other_drive other_flavour
        if {$name eq $cell || ![dict exists $speed $other_flavour]} continue
        set other_size [drive_size $other_drive]
        set faster [expr {[dict get $speed $other_flavour] - [dict get $speed $flavour]}]
        if {$other_drive eq $drive && $faster > 0} {
            lappend ranked [list 0 $faster $name]
        } elseif {$other_size > $size && $other_size <= 4 * $size && $faster >= 0} {
            lappend ranked [list $other_size $faster $name]
        }
    }
    return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $ranked]]] {lindex $entry 2}]
}

proc drive_size {drive} {
    return [string map {p .} [string trimright [string range $drive 1 end] f]]
}

# Whether a buffer's output net reaches a top port, which taking the buffer off would disconnect
proc budget_drives_port {inst} {
    set net [[[[ord::get_db_block] findInst $inst] findITerm Y] getNet]
    return [llength [$net getBTerms]]
}

# The lowest figure at FF that a move of the top may leave on a budget pin: its minimum budget plus the
# guard, and at an output plus the part of the minimum that the partition's own session does not see,
# or the figure before the move where that is lower already
proc budget_fast_floor {record low guard} {
    global top_budget_fast_output_ps
    set unseen [expr {[dict get $record direction] eq "output" ? $top_budget_fast_output_ps : 0}]
    return [expr {min([dict get $record min] + $guard + $unseen, $low)}]
}

# Every budget pin's figures now: a dict of pin to {max min}
proc budget_snapshot {records} {
    set means [budget_means]
    set figures {}
    foreach record $records {
        dict set figures [dict get $record pin] [budget_figures $record $means]
    }
    return $figures
}

# Limits of the clock moves on each budget pin, taken once before the tap compensation or retune:
# a dict of pin to {ceiling floor}. The ceiling is the maximum budget less the margin at SS, the floor
# the minimum budget plus the guard at FF (budget_fast_floor), each moved to the pin's figure where
# that already lies beyond it.
proc budget_limits {records guard margin} {
    set limits {}
    set figures [budget_snapshot $records]
    foreach record $records {
        set pin [dict get $record pin]
        lassign [dict get $figures $pin] high low
        set ceiling [expr {$high eq "" ? "" : max([dict get $record max] - $margin, $high)}]
        set floor [expr {$low eq "" ? "" : [budget_fast_floor $record $low $guard]}]
        dict set limits $pin [list $ceiling $floor]
    }
    if {![llength [lmap {pin limit} $limits {expr {[lindex $limit 1] ne "" ? 1 : [continue]}}]]} {
        utl::error FLW 72 "no partition budget pin is timed at FF"
    }
    return $limits
}

# The guard of a clock move: whether every budget pin keeps its limits, or where it already lay beyond
# one, got no worse than before the move. before is a budget_snapshot from before the move, and sides
# names the limits to judge (max, min or both). Returns the snapshot after it and the first pin that
# broke its limit, or "" if none did.
proc budget_guard {records limits before {sides {max min}}} {
    set after [budget_snapshot $records]
    set broken ""
    dict for {pin limit} $limits {
        lassign $limit ceiling floor
        lassign [dict get $before $pin] high_before low_before
        lassign [dict get $after $pin] high low
        if {$low_before ne "" && $floor ne ""} {
            set floor [expr {min($floor, $low_before)}]
        }
        if {$high_before ne "" && $ceiling ne ""} {
            set ceiling [expr {max($ceiling, $high_before)}]
        }
        if {"min" in $sides && $floor ne "" && ($low eq "" || $low < $floor - 0.05)} {
            set broken [format "%s at %s ps at FF" $pin [expr {$low eq "" ? "untimed" : [format %.1f $low]}]]
            break
        }
        if {"max" in $sides && $ceiling ne "" && $high ne "" && $high > $ceiling + 0.05} {
            set broken [format "%s at %.1f ps at SS" $pin $high]
            break
        }
    }
    return [list $after $broken]
}

# Repair of the budget pins at SS
# A pin whose figure at SS is within the margin of its budget, or over it, gets these moves on the
# top's cells of its worst path, one at a time and the slowest cell first, until it is clear of it:
#   - an input's feed-through hold buffer (hold*, HB*) is taken off, if its hold slack at FF stays at
#     the hold margin plus 5 ps, or plus 10 ps on a scan input, whose hold in shift mode the ECO does
#     not time (on run 19 it read 1.8 ps more in shift than in func at u_slice3/scan_in[2]);
#   - any other cell takes the first faster flavour or size that clears the margin, or else the one
#     that gains most.
# A move stays only if it brings the figure down by 1 ps or more, the pin's hold slack stays at the
# hold margin, its figure at FF stays at its minimum budget plus the guard (budget_fast_floor), and
# neither the worst setup slack at SS nor the worst hold slack at FF falls below its value before the
# repair or the hold margin, whichever is lower. A faster cell lowers the figure at FF as well as at SS.
# Returns the number of moves that stayed.
proc repair_port_budgets {margin hold_margin fast_guard prefix} {
    set records [budget_pins]
    set means [budget_means]
    report_budgets before $records $means $margin
    set setup_floor [sta::worst_slack -corner slow -max]
    set hold_floor [expr {min([sta::worst_slack -corner fast -min], $hold_margin)}]
    set over {}
    foreach record $records {
        set high [lindex [budget_figures $record $means] 0]
        if {$high ne "" && $high > [dict get $record max] - $margin} {
            lappend over [list [expr {$high - [dict get $record max]}] $record]
        }
    }
    puts "budgets: [llength $over] pins within $margin ps of their budget at SS or over it"
    set moves 0
    set serial 0
    foreach entry [lsort -real -decreasing -index 0 $over] {
        set record [lindex $entry 1]
        set pin_name [dict get $record pin]
        set pin [get_pins $pin_name]
        set direction [dict get $record direction]
        set goal [expr {[dict get $record max] - $margin}]
        set start_high [lindex [budget_figures $record $means] 0]
        for {set step 0} {$step < 8} {incr step} {
            lassign [budget_figures $record $means] high low
            if {$high <= $goal} {
                break
            }
            set moved 0
            foreach cell [budget_path_cells $pin_name $direction] {
                lassign $cell inst ref delay
                if {[string match hold* $inst] && [string match HB* $ref]} {
                    if {$direction ne "input" || $low eq "" || [budget_drives_port $inst]} continue
                    set needed [expr {$hold_margin + ([string match *scan_in* $pin_name] ? 10.0 : 5.0)}]
                    set undo [take_off_buffer $inst]
                    lassign [budget_figures $record $means] trial_high trial_low
                    set slack [get_property $pin slack_min]
                    if {$trial_high <= $high - 1.0 && $slack >= $needed
                            && $trial_low ne "" && $trial_low >= [budget_fast_floor $record $low $fast_guard]
                            && [sta::worst_slack -corner slow -max] >= $setup_floor
                            && [sta::worst_slack -corner fast -min] >= $hold_floor} {
                        puts [format "budgets: %s %.1f to %.1f ps at SS, %s taken off (hold %.1f ps)" \
                            $pin_name $high $trial_high $inst $slack]
                        set moved 1
                        break
                    }
                    incr serial
                    put_back_buffer $undo hold_${prefix}_$serial ${prefix}_net_$serial
                    continue
                }
                set trials {}
                foreach faster [budget_faster_cells $ref [expr {![string match hold* $inst]}]] {
                    replace_cell $inst $faster
                    lassign [budget_figures $record $means] trial_high trial_low
                    if {$trial_high <= $high - 1.0 && [get_property $pin slack_min] >= $hold_margin
                            && ($low eq "" || ($trial_low ne "" && $trial_low >= [budget_fast_floor $record $low $fast_guard]))
                            && [sta::worst_slack -corner slow -max] >= $setup_floor
                            && [sta::worst_slack -corner fast -min] >= $hold_floor} {
                        lappend trials [list $faster $trial_high]
                        if {$trial_high <= $goal} {
                            break
                        }
                    }
                }
                set best ""
                if {[llength $trials]} {
                    if {[lindex $trials end 1] <= $goal} {
                        lassign [lindex $trials end] best best_high
                    } else {
                        lassign [lindex [lsort -real -index 1 $trials] 0] best best_high
                    }
                }
                replace_cell $inst [expr {$best eq "" ? $ref : $best}]
                if {$best ne ""} {
                    puts [format "budgets: %s %.1f to %.1f ps at SS, %s from %s to %s" $pin_name $high $best_high \
                        $inst $ref $best]
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                break
            }
            incr moves
        }
        set high [lindex [budget_figures $record $means] 0]
        if {$high > [dict get $record max]} {
            puts [format "budgets: %s stays over its budget of %s ps at %.1f ps (%.1f before)" $pin_name \
                [dict get $record max] $high $start_high]
        }
    }
    report_budgets after $records $means $margin
    return $moves
}

# A point beside a partition pin on the top's side, in microns, a micron outside the partition's edge
# nearest the pin
proc budget_pin_outside {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [[$iterm getInst] getBBox]
    set step $dbu
    set sides [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $sides] 1] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Repair of the budget pins at FF
# A pin whose figure at FF lies below its minimum budget plus the margin gets a delay buffer on the top's
# net beside it: ahead of an input, which delays that pin alone, or behind an output, which takes every
# load of the output's net. Each of the cells is tried in turn, and the first that brings the figure to
# the goal is kept, or else the one that raises it most. A buffer stays only if it raises the figure
# by 1 ps or more, keeps the pin's figure at SS, and that of any other budget pin on the net, within
# its maximum budget less top_budget_margin_ps (or no higher than before, where it was beyond), and
# keeps the worst setup slack at SS at its value before the repair or the setup floor, whichever is
# lower. A pin gets at most two buffers. An output that drives a top port is left alone. Returns the
# number of buffers that stayed.
proc repair_port_minima {records margin setup_floor cells prefix} {
    global top_budget_margin_ps
    set means [budget_means]
    set setup_floor [expr {min([sta::worst_slack -corner slow -max], $setup_floor)}]
    set under {}
    set by_pin {}
    foreach record $records {
        dict set by_pin [dict get $record pin] $record
        set low [lindex [budget_figures $record $means] 1]
        if {$low ne "" && $low < [dict get $record min] + $margin} {
            lappend under [list [expr {$low - [dict get $record min]}] $record]
        }
    }
    puts "budgets: [llength $under] pins within $margin ps of their minimum at FF or below it"
    set added 0
    set serial 0
    foreach entry [lsort -real -increasing -index 0 $under] {
        set record [lindex $entry 1]
        set pin_name [dict get $record pin]
        set direction [dict get $record direction]
        set goal [expr {[dict get $record min] + $margin}]
        lassign [budget_figures $record $means] start_high start_low
        for {set count 0} {$count < 2} {incr count} {
            lassign [budget_figures $record $means] high low
            if {$low eq "" || $low >= $goal} {
                break
            }
            set pin [get_pins $pin_name]
            if {$direction eq "input"} {
                set loads [list $pin]
            } else {
                if {[llength [[[sta::sta_to_db_pin $pin] getNet] getBTerms]]} {
                    puts "budgets: $pin_name drives a top port and keeps its figure of [format %.1f $low] ps at FF"
                    break
                }
                set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
            }
            # The budget pins that the buffer moves, with their ceilings at SS
            set moved {}
            foreach load [concat [list $pin_name] [lmap load $loads {get_full_name $load}]] {
                if {[dict exists $by_pin $load] && ![dict exists $moved $load]} {
                    set other [dict get $by_pin $load]
                    set other_high [lindex [budget_figures $other $means] 0]
                    set ceiling [expr {[dict get $other max] - $top_budget_margin_ps}]
                    dict set moved $load [expr {$other_high eq "" ? $ceiling : max($ceiling, $other_high)}]
                }
            }
            set buffer ${prefix}_[incr serial]
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
                -location [budget_pin_outside $pin_name] -buffer_name $buffer -net_name ${prefix}_net_$serial
            # Named as name_driver does, from the database, since a load's name can hold escaped brackets
            set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
            if {![[[$net getFirstOutput] getInst] rename $buffer] || ![$net rename ${prefix}_net_$serial]} {
                utl::error FLW 75 "$buffer or ${prefix}_net_$serial is already taken"
            }
            set trials {}
            foreach cell $cells {
                replace_cell $buffer $cell
                lassign [budget_figures $record $means] trial_high trial_low
                if {$trial_low eq "" || $trial_low < $low + 1.0
                        || [sta::worst_slack -corner slow -max] < $setup_floor} {
                    continue
                }
                set clear 1
                dict for {load ceiling} $moved {
                    set other_high [lindex [budget_figures [dict get $by_pin $load] $means] 0]
                    if {$other_high ne "" && $other_high > $ceiling + 0.05} {
                        set clear 0
                    }
                }
                if {$clear} {
                    lappend trials [list $cell $trial_low]
                    if {$trial_low >= $goal} {
                        break
                    }
                }
            }
            if {![llength $trials]} {
                remove_tap_delay $buffer
                break
            }
            if {[lindex $trials end 1] >= $goal} {
                lassign [lindex $trials end] best best_low
            } else {
                lassign [lindex [lsort -real -decreasing -index 1 $trials] 0] best best_low
            }
            replace_cell $buffer $best
            puts [format "budgets: %s %.1f to %.1f ps at FF, %s %s beside it" $pin_name $low $best_low $best $buffer]
            incr added
        }
        set low [lindex [budget_figures $record $means] 1]
        if {$low ne "" && $low < [dict get $record min]} {
            puts [format "budgets: %s stays below its minimum of %s ps at %.1f ps (%.1f before)" $pin_name \
                [dict get $record min] $low $start_low]
        }
    }
    return $added
}
