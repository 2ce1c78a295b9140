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
