# Flat timing of copp_top across both levels, one mode and one corner per session

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finish {verdict} {
    global mode corner report details
    if {[info exists report]} {
        puts $report "\nflat_timing $mode $corner $verdict\n"
        puts $report [join $details \n]
        close $report
    }
    puts "flat_timing $mode $corner $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc fail_now {message} {
    if {[info exists ::report]} {
        line "flat_timing: $message"
    } else {
        puts "flat_timing: $message"
    }
    finish FAIL
}

proc line {text} {
    global report
    puts $text
    puts $report $text
}

# Paths and tables go to the report after the results.
proc detail {text} {
    global details
    lappend details $text
}

proc judge {passed item figure limit} {
    global failures
    if {!$passed} {
        incr failures
    }
    line [format "%-4s  %-30s %10s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $limit]
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set level_of {u_slice0 copp_slice u_slice1 copp_slice u_slice2 copp_slice u_slice3 copp_slice u_agg copp_agg}
set partitions [dict keys $level_of]
set failures 0
set details {}

if {$mode ni {func shift}} {
    fail_now "MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
    fail_now "CORNER must be slow or fast, not $corner"
}

# Inputs
# A partition's final database is the one after its hold ECO.
set top_stage [setting FLAT_TOP_STAGE 7_eco]
set final(copp_slice) 7_eco
set final(copp_agg) 7_eco
set final(copp_top) $top_stage
foreach level {copp_slice copp_agg} {
    set spef($level) [setting SPEF_$level build/$level/views/${level}_$corner.spef]
}
set spef(copp_top) [setting SPEF_copp_top build/copp_top/${top_stage}_$corner.spef]
set sdc [setting FLAT_SDC constraints/copp_top_$mode.sdc]
set inputs [list $sdc]
foreach level {copp_slice copp_agg copp_top} {
    set netlist($level) [setting NETLIST_$level build/$level/$final($level).v]
    lappend inputs $netlist($level) $spef($level)
}

set report_dir [setting FLAT_REPORTS runs/flat]
set work_dir [setting FLAT_WORK build/flat]
file mkdir $report_dir $work_dir
set report [open $report_dir/${mode}_$corner.txt w]
line "Flat timing of copp_top, mode $mode, corner $corner, top stage $top_stage"
set missing [lmap file $inputs {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
    fail_now "missing input [join $missing {, }]"
}

# Libraries
# The macros have only a typical view, which the SDC derates by 10%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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

# Netlists
foreach level {copp_slice copp_agg copp_top} {
    if {[catch {read_verilog $netlist($level)} message]} {
        fail_now "reading $netlist($level): $message"
    }
}
if {[catch {link_design copp_top} message] || ![sta::network_is_linked]} {
    fail_now "copp_top does not link: $message"
}
# A cell without a timing model becomes a black box with only a warning, and its paths vanish.
set unmodelled [lmap inst [get_cells -hierarchical *] {
    expr {[$inst is_leaf] && [$inst liberty_cell] eq "NULL" ? [get_full_name $inst] : [continue]}
}]
if {[llength $unmodelled]} {
    fail_now "[llength $unmodelled] cells have no timing model, first [lrange $unmodelled 0 2]"
}

# Boundary nets
# Each level's extraction stops at a partition pin, the top's at the block's pin and the partition's
# at its port. OpenSTA keeps the two halves of such a net apart, and every driver then misses the
# loads on the far side. We join the halves into one network under the top's net name, which is the
# name that OpenSTA looks up for both drivers, and read it after the levels' own files.
proc spef_sections {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "\n*D_NET " $text]
    if {$start < 0} {
        fail_now "$file has no *D_NET"
    }
    set head [string range $text 0 $start]
    set names [dict create]
    foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $head] {
        dict set names $index $name
    }
    set units [regexp -all -inline -line {^\*(?:DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT) .*$} $head]
    set nets [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $start end]] \x01] 1 end]
    return [list $head $units $names $nets]
}

# A node, pin or port named in a section read at path ("" at the top)
proc spef_node {token names path} {
    if {[string index $token 0] eq "*"} {
        set colon [string first : $token]
        set index [string range $token 1 [expr {$colon < 0 ? "end" : $colon - 1}]]
        if {![dict exists $names $index]} {
            fail_now "SPEF name *$index is not in its name map"
        }
        set token [dict get $names $index][expr {$colon < 0 ? "" : [string range $token $colon end]}]
    }
    if {$path eq ""} {
        return $token
    }
    if {[string first : $token] < 0} {
        return $path:$token
    }
    return $path/$token
}

# The lines of one *D_NET section, named for a path, without the ports of its own level
proc spef_net_lines {section names path} {
    set lines {conn {} cap {} res {}}
    set part ""
    foreach text [lrange [split $section \n] 1 end] {
        set fields [regexp -all -inline {\S+} $text]
        switch -- [lindex $fields 0] {
            *CONN { set part conn; continue }
            *CAP { set part cap; continue }
            *RES { set part res; continue }
            *END { break }
            "" { continue }
        }
        if {$part eq "conn"} {
            if {[lindex $fields 0] eq "*P" && $path ne ""} {
                continue
            }
            lset fields 1 [spef_node [lindex $fields 1] $names $path]
            dict lappend lines conn [join $fields]
        } elseif {$part ne ""} {
            set nodes [lmap token [lrange $fields 1 end-1] {spef_node $token $names $path}]
            dict lappend lines $part "[join $nodes] [lindex $fields end]"
        }
    }
    return $lines
}

set top_sections [spef_sections $spef(copp_top)]
lassign $top_sections top_head top_units top_names top_nets
set instance_of {}
dict for {index name} $top_names {
    if {$name in $partitions} {
        dict set instance_of $index $name
    }
}
if {[dict size $instance_of] != [llength $partitions]} {
    fail_now "$spef(copp_top) names [dict size $instance_of] of the [llength $partitions] partitions"
}
foreach level {copp_slice copp_agg} {
    lassign [spef_sections $spef($level)] head units names nets
    if {$units ne $top_units} {
        fail_now "$spef($level) and $spef(copp_top) differ in units or delimiters"
    }
    set level_names($level) $names
    set port_nets($level) {}
    foreach section $nets {
        set ports [regexp -all -inline -line {^\*P (\S+)} $section]
        if {[llength $ports] > 2} {
            fail_now "$spef($level) joins the ports [join [lmap {match port} $ports {set port}] {, }] in one net"
        }
        if {[llength $ports]} {
            dict set port_nets($level) [spef_node [lindex $ports 1] $names ""] $section
        }
    }
}

set joined_file $work_dir/boundary_nets_${mode}_$corner.spef
set stream [open $joined_file w]
puts -nonewline $stream [string range $top_head 0 [string first "\n*NAME_MAP" $top_head]]
set pin_pattern "^\\*I \\*([join [dict keys $instance_of] |]):(\\S+) "
set joined 0
foreach section $top_nets {
    set crossings [regexp -all -inline -line $pin_pattern $section]
    if {![llength $crossings]} {
        continue
    }
    lassign [regexp -inline {^(\S+)\s+(\S+)} $section] match net total
    set lines [spef_net_lines $section $top_names ""]
    dict set lines conn [lsearch -all -inline -not -regexp [dict get $lines conn] "^\\*I ([join $partitions |]):"]
    foreach {match index port} $crossings {
        set instance [dict get $instance_of $index]
        set level [dict get $level_of $instance]
        if {![dict exists $port_nets($level) $port]} {
            continue
        }
        set inner [dict get $port_nets($level) $port]
        set total [expr {$total + [lindex [split $inner] 1]}]
        dict for {part entries} [spef_net_lines $inner $level_names($level) $instance] {
            dict lappend lines $part {*}$entries
        }
    }
    puts $stream "\n*D_NET [spef_node $net $top_names {}] [format %.6g $total]"
    foreach {part title} {conn *CONN cap *CAP res *RES} {
        puts $stream $title
        set count 0
        foreach entry [dict get $lines $part] {
            puts $stream [expr {$part eq "conn" ? $entry : "[incr count] $entry"}]
        }
    }
    puts $stream *END
    incr joined
}
close $stream
unset top_sections top_nets port_nets head units names nets

# Parasitics
# A warning while a SPEF is read means a name that the netlists lack, so it stops the run.
proc read_parasitics {file args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $file} message]
    set log [sta::redirect_string_end]
    if {$failed || [regexp -line {^(Warning|Error).*$} $log message]} {
        fail_now "reading $file: $message"
    }
}
foreach partition $partitions {
    read_parasitics $spef([dict get $level_of $partition]) -path $partition
}
read_parasitics $spef(copp_top)
read_parasitics $joined_file
line "Parasitics: [file tail $spef(copp_slice)] in four copies, [file tail $spef(copp_agg)],\
    [file tail $spef(copp_top)], and $joined nets joined across partition pins"

# Every driver with a load must be annotated to the last load (checks/sta_steps.tcl).
source checks/sta_steps.tcl
if {[catch {unannotated_drivers} result]} {
    fail_now $result
}
lassign $result listed missed no_net
line ""
judge [expr {![llength $missed]}] "drivers with a load unannotated" [llength $missed] \
    "of $listed listed, $no_net of which drive no net"
if {[llength $missed]} {
    line "      first: [join [lrange $missed 0 4]]"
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

# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so OpenSTA's
# note that they share no period (STA-1010) is expected.
suppress_msg 1010

# Clock gates held open (checks/sta_steps.tcl)
set held_pins [open_held_clock_gates]
line "Clock gate pins held at 1 and timed as open: [llength $held_pins]"

# Setup and hold
line ""
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    judge [expr {$worst >= 0}] "$check WNS (TNS [format %.1f $total])" [format %.1f $worst] ">= 0 ps"
}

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
foreach pair [lsort [dict keys $crossings]] {
    lassign [dict get $crossings $pair] count violations worst
    judge [expr {$violations == 0}] "boundary hold $pair" [format %.1f $worst] \
        ">= 0 ps, $violations of $count paths below"
}
set worst_boundary [lsort -real -index 0 $boundary_paths]
if {[lindex $worst_boundary 0 0] < 0} {
    detail "Worst boundary hold paths (slack ps, start, end)"
    foreach entry [lrange $worst_boundary 0 19] {
        lassign $entry slack from to start end
        if {$slack >= 0} {
            break
        }
        detail [format "%9.1f  %s  %s" $slack $start $end]
    }
    detail ""
}

# Insertion delay and skew
# Each register's latency is the midpoint of its early and late arrival. The derates are a
# symmetric 5%, so this is the latency without OCV. Skew is the spread of those latencies, within
# each partition and over every register of a clock.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
    fail_now "clk reaches no register"
}
set spread_table {}
foreach clock [lsort [dict keys $latencies]] {
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        dict lappend groups [owner $pin] $time
        dict lappend groups all $time
    }
    line ""
    foreach group [lsort [dict keys $groups]] {
        set times [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [format %.1f [expr {$high - $low}]]
        lappend spread_table [format "%-10s %-10s %9d %12.1f %12.1f %10.1f" $clock $group [llength $times] $low $high $skew]
        if {$group eq "all"} {
            judge [expr {$skew <= 100.0}] "skew across levels ($clock)" $skew "<= 100 ps"
            judge [expr {$high <= 595.0}] "insertion ($clock)" [format %.1f $high] "<= 595 ps"
        } elseif {$group ne "top"} {
            judge [expr {$skew <= 80.0}] "skew in $group ($clock)" $skew "<= 80 ps"
        }
    }
}
detail [format "%-10s %-10s %9s %12s %12s %10s" clock group registers "min (ps)" "max (ps)" "skew (ps)"]
detail [join $spread_table \n]
detail ""

# Registers that no clock reaches are not timed at all, so each one is a failure. Spare flops have their
# clock pin on a tie net until a metal fix takes them, so they are counted apart.
set clocked {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} continue
    if {[string match spare_* [lindex [split $name /] end-1]]} {
        incr spare_flops
    } else {
        lappend unclocked $name
    }
}
line ""
judge [expr {![llength $unclocked]}] "registers with no clock" [llength $unclocked] \
    "of [expr {[dict size $clocked] + [llength $unclocked]}], $spare_flops spare flops apart"
if {[llength $unclocked]} {
    line "      first: [join [lrange $unclocked 0 4]]"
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
    judge [expr {$over == 0 && $clock_pins > 0}] "clock-path slew ($over over)" [format %.1f $worst_slew] \
        "<= $slew_limit ps, at $worst_pin"
} else {
    line "Clock-path slew: $sdc sets no set_max_transition -clock_path, so none is measured"
}

# Port budgets of the partitions, in func mode
if {$mode eq "func"} {
    source checks/port_budgets.tcl
    source checks/port_paths.tcl
}

# Worst paths
foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -digits 1
    detail [sta::redirect_string_end]
}

finish [expr {$failures ? "FAIL" : "PASS"}]
