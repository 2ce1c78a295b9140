# Worst setup paths at SS after placement: start, end, slack and logic depth
source flow/settings.tcl
source flow/libs.tcl
set level $::env(LEVEL)
read_db build/$level/4_place.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

set report [open build/$level/4_place.worst.rpt w]
puts $report [format "%-10s %6s  %-60s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
    # Pins come from the endpoint back to the clock source, which an ideal clock leaves in the list.
    set pins [lreverse [[$path_end path] pins]]
    if {[llength $pins] > 1 && [regexp {/CLK$} [get_full_name [lindex $pins 1]]]} {
        set pins [lrange $pins 1 end]
    }
    set depth 0
    foreach pin $pins {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr depth
        }
    }
    # A register's own output is not a gate of the path.
    if {![[lindex $pins 0] is_top_level_port]} {
        incr depth -1
    }
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    puts $report [format "%-10.1f %6d  %-60s %s" [expr {[$path_end slack] * 1e12}] $depth $start $end]
}
close $report
puts [exec cat build/$level/4_place.worst.rpt]
