# Partition views that the top reads at one corner
# The partitions' own views from their routed databases win. Until they exist, the top reads the
# estimates that flow/views_top.tcl writes from the placed partitions.
proc partition_views {partition corner} {
    set lib build/$partition/views/${partition}_$corner.lib
    if {[file exists $lib]} {
        return [list build/$partition/views/$partition.lef $lib]
    }
    return [list build/$partition/$partition.lef build/copp_top/estimate/${partition}_$corner.lib]
}

proc partition_is_estimate {partition} {
    return [string match build/copp_top/estimate/* [lindex [partition_views $partition slow] 1]]
}

# Hold into the pins of partitions that are still estimates
# An estimate view comes from an unrepaired placement, so its input pins carry the partition's own hold
# misses (about 200 ps on a header bit), which the partition mends itself. Those pins are not repaired
# or judged for hold at the top until the partition's routed views replace the estimate.
proc false_hold_into_estimates {} {
    foreach {partition pattern} {copp_slice u_slice* copp_agg u_agg} {
        if {[partition_is_estimate $partition]} {
            set_false_path -hold -to [get_pins -of_objects [get_cells $pattern] -filter "direction==input"]
            puts "hold: pins of $pattern are estimates and left out of hold"
        }
    }
}
