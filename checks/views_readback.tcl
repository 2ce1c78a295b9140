# Hand-off views of one level read back into OpenROAD, one corner and one mode per session
# The abstract, the Liberty model, the netlist, the SPEF and the SDC in build/LEVEL/views are read as
# an integrator would read them, and each must agree with the others: every abstract pin has a model
# port and a netlist port, the netlist links to the cell, memory and partition views, every loaded
# driver is annotated by the SPEF, the SDC reads without a warning, every register has a clock, and the
# mean clock arrival file parses.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set failures 0
proc judge {passed item figure {limit ""}} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-44s %10s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $limit]
}
proc finish {} {
    global failures level corner mode
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "views_readback $level $corner $mode $verdict"
    exit [expr {$failures ? 1 : 0}]
}
proc fail_now {message} {
    global failures
    incr failures
    puts "FAIL  $message"
    finish
}

set level [setting LEVEL copp_top]
set corner [setting CORNER slow]
set mode [setting MODE func]
set views [setting VIEWS build/$level/views]
if {$level ni {copp_slice copp_agg copp_top}} {
    fail_now "LEVEL must be copp_slice, copp_agg or copp_top, not $level"
}
if {$corner ni {slow typical fast}} {
    fail_now "CORNER must be slow, typical or fast, not $corner"
}
if {$mode ni {func shift}} {
    fail_now "MODE must be func or shift, not $mode"
}
puts "Views of $level read back at corner $corner, mode $mode, from $views"

set partitions [expr {$level eq "copp_top" ? {copp_slice copp_agg} : {}}]
set arrival_file [expr {$level eq "copp_top" ? "$views/${level}_$corner.arrival" : "$views/${level}_$corner.insertion"}]
set inputs [list $views/$level.lef $views/${level}_$corner.lib $views/$level.v $views/${level}_$corner.spef \
    $views/${level}_$mode.sdc $arrival_file]
foreach partition $partitions {
    lappend inputs build/$partition/views/$partition.lef build/$partition/views/${partition}_$corner.lib
}
set missing [lmap file $inputs {expr {[file readable $file] && [file size $file] ? [continue] : $file}}]
if {[llength $missing]} {
    fail_now "missing or empty view [join $missing {, }]"
}

# Cells and memories
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
    read_liberty $lib_dir/$master.lib
}
foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
    read_liberty build/$partition/views/${partition}_$corner.lib
}

# Abstract against model
if {[catch {read_lef -library $views/$level.lef} message]} {
    fail_now "reading $views/$level.lef: $message"
}
set lef_pins {}
set supplies {}
set abstract [[ord::get_db] findMaster $level]
if {$abstract eq "NULL"} {
    fail_now "$views/$level.lef has no macro $level"
}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
judge [expr {[llength $supplies] >= 2}] "abstract supply pins" [llength $supplies] [join $supplies]

if {[catch {read_liberty $views/${level}_$corner.lib} message]} {
    fail_now "reading $views/${level}_$corner.lib: $message"
}
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {$model eq ""} {
    fail_now "$views/${level}_$corner.lib has no cell $level"
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $model] {
    if {[$port is_bus] || [$port is_bundle]} {
        set iterator [$port member_iterator]
        while {[$iterator has_next]} {
            lappend lib_pins [[$iterator next] name]
        }
        $iterator finish
    } else {
        lappend lib_pins [$port name]
    }
}
# The model lists the supplies as ports too.
set lib_pins [lmap pin [lsort -unique $lib_pins] {expr {$pin in $supplies ? [continue] : $pin}}]
set lef_pins [lsort -unique $lef_pins]
set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
judge [expr {[llength $lef_pins] > 0 && ![llength $only_lef]}] "abstract pins without a model port" \
    [llength $only_lef] "of [llength $lef_pins] [lrange $only_lef 0 3]"
judge [expr {[llength $lib_pins] > 0 && ![llength $only_lib]}] "model ports without an abstract pin" \
    [llength $only_lib] "of [llength $lib_pins] [lrange $only_lib 0 3]"

# Netlist
# A warning while the netlist links means a cell or module that no view defines, so it fails.
rename ::sta::sta_warn ::readback_sta_warn
proc ::sta::sta_warn {id message} {
    fail_now "STA-$id $message"
}
if {[catch {read_verilog $views/$level.v} message]} {
    fail_now "reading $views/$level.v: $message"
}
if {[catch {link_design $level} message]} {
    fail_now "$level does not link: $message"
}
rename ::sta::sta_warn {}
rename ::readback_sta_warn ::sta::sta_warn
set block [ord::get_db_block]
set unresolved 0
set instances 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        incr unresolved
    }
}
judge [expr {$instances > 0 && !$unresolved}] "instances without a timing model" $unresolved "of $instances"
set ports [lsort -unique [lmap bterm [$block getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set only_netlist [lmap port $ports {expr {$port in $lef_pins ? [continue] : $port}}]
set only_abstract [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
judge [expr {![llength $only_netlist] && ![llength $only_abstract]}] "ports in only one of netlist and abstract" \
    [expr {[llength $only_netlist] + [llength $only_abstract]}] "of [llength $ports] [lrange [concat $only_netlist $only_abstract] 0 3]"

# Parasitics
if {[catch {read_spef $views/${level}_$corner.spef} message]} {
    fail_now "reading $views/${level}_$corner.spef: $message"
}
source checks/sta_steps.tcl
if {[catch {unannotated_drivers} result]} {
    fail_now $result
}
lassign $result listed missed no_net
judge [expr {![llength $missed]}] "drivers with a load unannotated" [llength $missed] \
    "of $listed listed, $no_net of which drive no net [lrange $missed 0 3]"

# Constraints
# The mode's SDC sources the sign-off tool's procedures, which find the mean clock arrival.
set ::clock_tree_built 1
rename ::sta::sta_warn ::readback_sta_warn
proc ::sta::sta_warn {id message} {
    fail_now "reading the SDC, STA-$id $message"
}
if {[catch {read_sdc $views/${level}_$mode.sdc} message]} {
    fail_now "reading $views/${level}_$mode.sdc: $message"
}
rename ::sta::sta_warn {}
rename ::readback_sta_warn ::sta::sta_warn
set_propagated_clock [all_clocks]
puts "Clock gate pins held at 1 and timed as open: [llength [open_held_clock_gates]]"
judge [expr {[llength [all_clocks]] > 0}] "clocks" [llength [all_clocks]] [lmap clock [all_clocks] {get_full_name $clock}]
# Spare flops have their clock pin on a tie net until a metal fix takes them, so they are left out.
set registers {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [lindex [split [get_full_name $pin] /] end-1]]} {
        lappend registers $pin
    }
}
set unclocked 0
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
    }
}
judge [expr {[llength $registers] > 0 && !$unclocked}] "register clock pins with no clock" $unclocked "of [llength $registers]"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
judge [expr {abs($setup) < 1e6 && abs($hold) < 1e6}] "worst slack timed (setup, hold ps)" \
    [format "%.1f %.1f" $setup $hold] "figures only, not judged against zero"

# Mean clock arrival, or a partition's mean register latency
set stream [open $arrival_file]
set text [string trim [read $stream]]
close $stream
set parsed 0
foreach row [split $text \n] {
    if {[regexp {^(clk|mgmt_clk)\s+([0-9.]+)\s+(\d+)$} $row -> clock value pins] \
            || [regexp {^(mean_register_latency_ps)\s+([0-9.]+)$} $row -> clock value]} {
        if {$value > 0} {
            incr parsed
        }
    } else {
        fail_now "$arrival_file: line not understood: $row"
    }
}
judge [expr {$parsed > 0}] "clock arrival lines" $parsed [file tail $arrival_file]
finish
