# A partition's mean register latency at the session's one corner, for the top's clock trees
#
# The figure is the mean clock arrival over the partition's registers and memories from its clk port,
# by sign-off's own measure (::clock_arrival::measure, which the SDC brings in), with the session's
# parasitics. The file holds one line: "mean_register_latency_ps VALUE".
proc write_insertion {file} {
    lassign [::clock_arrival::measure clk] name pins means
    if {[dict size $means] != 1} {
        utl::error FLW 40 "expected the mean clock arrival at one corner, got [dict size $means]"
    }
    set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
    set stream [open $file w]
    puts $stream [format "mean_register_latency_ps %.1f" $mean]
    close $stream
    puts [format "insertion: mean register latency %.1f ps over %d clock pins" $mean [dict size $pins]]
}

# The figure as written above, for a view's Liberty file
proc read_insertion {lib} {
    set file [file rootname $lib].insertion
    if {![file readable $file]} {
        utl::error FLW 41 "$file is missing: the view of $lib has no measured register latency"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {^mean_register_latency_ps ([0-9.]+)\s*$} $text -> value]} {
        utl::error FLW 42 "$file is not understood"
    }
    return $value
}
