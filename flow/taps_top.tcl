# Tap report of the core clock's H-tree at one corner and mode
set top_reads_partitions 1
source flow/corner_top.tcl
set mode $::env(MODE)
read_db $::env(DB)
read_sdc constraints/copp_top_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source flow/clock_top.tcl

# Arrivals at the taps
# A partition's tap is its clk pin, and a register group's the output of its tap buffer or of the
# compensation buffers behind it. Insertion adds the partition's own tree from its view, or the
# group's tree to its registers.
set block [ord::get_db_block]
set groups [register_groups]
set rows {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match htree_tap_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set tap [string range $inst 10 end]
    if {[string match u_* $tap]} {
        set pin [get_pins $tap/clk]
        set arrival [get_property $pin arrival_max_rise]
        set partition [get_property [get_cells $tap] ref_name]
        set inside [partition_insertion $partition $corner]
        lappend rows [list $tap $arrival [expr {$arrival + $inside}] [expr {$arrival + $inside}] 1]
    } else {
        set arrival [get_property [get_pins [tap_pin $tap]] arrival_max_rise]
        set pins [dict get $groups $tap]
        lassign [arrival_range $pins] earliest latest untimed
        lappend rows [list $tap $arrival $earliest $latest [expr {[llength $pins] - $untimed}] $untimed]
    }
}

set arrivals [lmap row $rows {lindex $row 1}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set lowest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set highest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
set channel [open $::env(REPORT) a]
puts $channel "corner $corner, mode $mode, [file tail $::env(DB)]"
puts $channel [format "  %-10s %8s %10s %10s %6s %8s" tap arrival "insertion" "to" sinks untimed]
foreach row $rows {
    lassign $row tap arrival low high count untimed
    puts $channel [format "  %-10s %8.1f %10.1f %10.1f %6d %8s" $tap $arrival $low $high $count $untimed]
}
puts $channel [format "  tap spread %.1f ps, insertion %.1f to %.1f ps, skew across the hierarchy %.1f ps" \
    $spread $lowest $highest [expr {$highest - $lowest}]]
puts $channel ""
close $channel
