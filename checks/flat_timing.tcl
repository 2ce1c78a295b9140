# Flat timing of copp_top across both levels, one mode and one corner per session

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finish {verdict} {
    global mode corner report
    if {[info exists report]} {
        close $report
    }
    puts "flat_timing $mode $corner $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc fail_now {message} {
    puts "flat_timing: $message"
    finish FAIL
}

proc line {text} {
    global report
    puts $text
    puts $report $text
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_agg}
set failures 0

if {$mode ni {func shift}} {
    fail_now "MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
    fail_now "CORNER must be slow or fast, not $corner"
}

# Inputs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc [setting FLAT_SDC constraints/copp_top_$mode.sdc]
# The partitions' SPEF come from their views. The top has one extraction, since ASAP7 has one set of rules.
foreach level {copp_slice copp_agg} {
    set spef($level) [setting SPEF_$level build/$level/views/${level}_$corner.spef]
}
set spef(copp_top) [setting SPEF_copp_top build/copp_top/6_final.spef]
set inputs [list $sdc]
# A partition's final database is the one after its hold ECO.
set final(copp_slice) 7_eco
set final(copp_agg) 7_eco
set final(copp_top) 6_final
foreach level {copp_slice copp_agg copp_top} {
    set netlist($level) [setting NETLIST_$level build/$level/$final($level).v]
    lappend inputs $netlist($level) $spef($level)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail_now "missing input $file"
    }
}

set report_dir [setting FLAT_REPORTS runs/flat]
file mkdir $report_dir
set report [open $report_dir/${mode}_$corner.txt w]
line "Flat timing of copp_top, mode $mode, corner $corner"

# Libraries
# The macros have only a typical view, which the SDC derates by 10%.
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
foreach level {copp_slice copp_agg copp_top} {
    if {[catch {read_verilog $netlist($level)} message]} {
        fail_now "reading $netlist($level): $message"
    }
}
if {[catch {link_design copp_top} message] || ![sta::network_is_linked]} {
    fail_now "copp_top does not link: $message"
}
foreach partition $partitions {
    set level [expr {$partition eq "u_agg" ? "copp_agg" : "copp_slice"}]
    if {[catch {read_spef -path $partition $spef($level)} message]} {
        fail_now "reading $spef($level) for $partition: $message"
    }
}
if {[catch {read_spef $spef(copp_top)} message]} {
    fail_now "reading $spef(copp_top): $message"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail_now "report_parasitic_annotation gave no count of unannotated drivers"
}
line "Parasitics: $unannotated unannotated drivers"
if {$unannotated > 0} {
    incr failures
}

# Constraints
# A warning while the SDC is read means a name that matches nothing, so it stops the run. With
# clock_tree_built set, the SDC's port budgets count from the mean register arrival.
set clock_tree_built 1
rename ::sta::sta_warn ::flat_sta_warn
proc ::sta::sta_warn {id message} {
    fail_now "reading the SDC, STA-$id $message"
}
if {[catch {read_sdc $sdc} message]} {
    fail_now "reading $sdc: $message"
}
rename ::sta::sta_warn {}
rename ::flat_sta_warn ::sta::sta_warn
set_propagated_clock [all_clocks]

# Setup and hold
# Setup is judged at the slow corner only, hold at both.
line ""
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    line [format "%-6s WNS %9.1f ps  TNS %11.1f ps" $check $worst $total]
    if {$worst < 0 && ($side eq "min" || $corner eq "slow")} {
        incr failures
    }
}
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 3 -digits 1
puts $report [sta::redirect_string_end]

# Hold across partition boundaries
# Every path through a partition pin enters or leaves that partition. Its owner is the
# partition at each end, or the top.
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_slice[0-3]|u_agg)/} $name -> partition]} {
        return $partition
    }
    return top
}

set boundary_paths {}
set seen {}
foreach partition $partitions {
    set pins [get_pins $partition/*]
    foreach path_end [find_timing_paths -path_delay min -through $pins -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set from [owner $start]
        set to [owner $end]
        set key [get_full_name $start],[get_full_name $end]
        if {$from eq $to || [dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        lappend boundary_paths [list [sta::time_sta_ui [$path_end slack]] $from $to \
                                    [get_full_name $start] [get_full_name $end]]
    }
}
if {![llength $boundary_paths]} {
    fail_now "no hold path crosses a partition boundary, so the netlists are not joined"
}

set crossings {}
foreach entry $boundary_paths {
    lassign $entry slack from to
    set pair "$from -> $to"
    if {![dict exists $crossings $pair]} {
        dict set crossings $pair [list 0 0 $slack]
    }
    lassign [dict get $crossings $pair] count violations worst
    dict set crossings $pair [list [incr count] [expr {$violations + ($slack < 0)}] [expr {min($worst, $slack)}]]
}
line ""
line [format "%-24s %7s %10s %12s" "Boundary hold" paths violations "worst (ps)"]
set boundary_violations 0
foreach pair [lsort [dict keys $crossings]] {
    lassign [dict get $crossings $pair] count violations worst
    line [format "%-24s %7d %10d %12.1f" $pair $count $violations $worst]
    incr boundary_violations $violations
}
line "Boundary hold violations: $boundary_violations"
if {$boundary_violations > 0} {
    incr failures
    puts $report "\nWorst boundary hold paths (slack ps, start, end)"
    foreach entry [lrange [lsort -real -index 0 $boundary_paths] 0 49] {
        lassign $entry slack from to start end
        if {$slack >= 0} {
            break
        }
        puts $report [format "%9.1f  %s  %s" $slack $start $end]
    }
}

# Insertion delay and skew
# Each register's latency is the midpoint of its early and late arrival. The derates are a
# symmetric 5%, so this is the latency without OCV.
set latencies [::clock_arrival::latencies]
line ""
line [format "%-10s %-10s %9s %12s %12s %10s" clock group registers "min (ps)" "max (ps)" "skew (ps)"]
foreach clock [lsort [dict keys $latencies]] {
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        dict lappend groups [owner $pin] $time
        dict lappend groups all $time
    }
    foreach group [lsort [dict keys $groups]] {
        set times [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [expr {$high - $low}]
        line [format "%-10s %-10s %9d %12.1f %12.1f %10.1f" $clock $group [llength $times] $low $high $skew]
        if {$group eq "all" && ($high > 595.0 || $skew > 100.0)} {
            incr failures
        }
        if {$clock eq "clk" && $group ni {all top} && $skew > 80.0} {
            incr failures
        }
    }
}
if {![dict exists $latencies clk]} {
    fail_now "clk reaches no register"
}

# Registers that no clock reaches are not timed at all, so each one is a failure.
set clocked {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked [lmap pin [all_registers -clock_pins] {
    expr {[dict exists $clocked [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
line "Registers with no clock arrival: [llength $unclocked] of [expr {[dict size $clocked] + [llength $unclocked]}]"
if {[llength $unclocked]} {
    incr failures
    puts $report "First of them: [lrange $unclocked 0 9]"
}

# Clock-path slew
# The limit is read from the SDC text, because OpenSTA keeps no way to ask for it.
set stream [open $sdc]
set slew_limit ""
foreach sdc_line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\M} $sdc_line] && [regexp {\s-clock_path\M} $sdc_line]} {
        foreach word [lrange $sdc_line 1 end] {
            if {[string is double -strict $word]} {
                set slew_limit $word
                break
            }
        }
    }
}
close $stream
line ""
if {$slew_limit ne ""} {
    set over 0
    set clock_pins 0
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
            continue
        }
        incr clock_pins
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    line [format "Clock-path slew: %d pins, worst %.1f ps at %s, %d over %s ps" \
              $clock_pins $worst_slew $worst_pin $over $slew_limit]
    if {$over > 0 || $clock_pins == 0} {
        incr failures
    }
} else {
    line "Clock-path slew: $sdc sets no set_max_transition -clock_path, so none is measured"
}

finish [expr {$failures ? "FAIL" : "PASS"}]
