# Cells, macros and partition views at one corner, for the top's sessions after placement

source flow/settings.tcl
source flow/cell_views.tcl
set_thread_count 4
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

read_physical_views
source $platform/liberty_suppressions.tcl
read_timing_views $corner_tag($corner)

# Partitions, from their routed views once they exist
source flow/partition_views_top.tcl
if {[info exists top_reads_partitions]} {
    foreach partition {copp_slice copp_agg} {
        lassign [partition_views $partition $corner] lef lib
        read_lef $lef
        read_liberty $lib
    }
}
