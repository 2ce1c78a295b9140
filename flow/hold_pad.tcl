# Delay cells in front of hold endpoints that repair_timing leaves behind
# repair_timing -hold gives up on some endpoints whose driver is a port buffer (RSZ-0064), such as the
# slice's scan_out registers, whose D comes straight from scan_in. Each such pin gets delay cells of its
# own, one at a time, until it meets the margin at every corner.

# Hold endpoints inside the block below the margin at any corner: a dict of pin name to pin
# find_timing_paths reads -slack_max in the session's time unit (ps with the kit's libraries). A margin
# passed in seconds reads as 0 ps there, which padded only the endpoints that missed hold.
proc hold_pad_endpoints {margin_ps {limit 1000}} {
    set slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]
    set path_ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
        -slack_max $slack_max]
    if {[llength $path_ends] >= $limit} {
        utl::warn FLW 67 "hold_pad: $limit hold endpoints or more below $margin_ps ps, only the worst $limit taken"
    }
    set pins {}
    foreach path_end $path_ends {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# An endpoint that meets hold but not the margin is padded only while its setup slack keeps room for
# one more cell (an HB1xp67 takes about 58 ps at SS), since repair_timing may have left it for setup.
# An endpoint that misses hold is padded whatever its setup.
proc pad_hold {margin_ps cell {limit 8} {setup_room_ps 60}} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $limit} {incr round} {
        set pins [hold_pad_endpoints $margin_ps]
        set skipped 0
        dict for {name pin} $pins {
            if {[get_property $pin slack_min] >= 0 && [get_property $pin slack_max] < $setup_room_ps} {
                dict unset pins $name
                incr skipped
            }
        }
        puts "hold_pad: round $round, [dict size $pins] endpoints below $margin_ps ps padded, $skipped left for setup"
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
