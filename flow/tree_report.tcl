# Insertion delay of the register tree at each corner
# Insertion is counted from the clk pin, so the port's driving cell is left out.
proc report_tree {label} {
    lassign [::clock_arrival::measure clk] name pins means
    set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
    set at_port [dict get [::clock_arrival::at_vertex [lindex [$root_pin vertices] 0] rise] clk]
    foreach corner [dict keys $means] {
        set low ""
        set high ""
        dict for {pin times} $pins {
            set time [dict get $times $corner]
            if {$low eq "" || $time < $low} { set low $time }
            if {$high eq "" || $time > $high} { set high $time }
        }
        set start [dict get $at_port $corner]
        puts [format "cts: %s %s insertion from the pin mean %.1f ps, min %.1f, max %.1f, spread %.1f, pin %.1f, %d registers" \
            $label $corner [expr {([dict get $means $corner] - $start) * 1e12}] [expr {($low - $start) * 1e12}] \
            [expr {($high - $start) * 1e12}] [expr {($high - $low) * 1e12}] [expr {$start * 1e12}] [dict size $pins]]
    }
    return [expr {([dict get $means slow] - [dict get $at_port slow]) * 1e12}]
}
