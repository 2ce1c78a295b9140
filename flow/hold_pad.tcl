# Delay cells in front of hold endpoints that repair_timing leaves behind
# repair_timing -hold gives up on some endpoints whose driver is a port buffer (RSZ-0064), such as the
# slice's scan_out registers, whose D comes straight from scan_in. Each such pin gets delay cells of its
# own, one at a time, until it meets the margin at every corner.
proc pad_hold {margin_ps cell {limit 8}} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $limit} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$margin_ps * 1e-12}]] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} continue
            dict set pins [get_full_name $pin] $pin
        }
        if {![dict size $pins]} break
        dict for {name pin} $pins {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
            set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
            insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                -buffer_name hold_pad_$added -net_name hold_pad_net_$added
            incr added
        }
    }
    puts "hold_pad: $added delay cells added"
    return $added
}
