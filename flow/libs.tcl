# Technology, cells and macros at SS, shared by every OpenROAD stage
source flow/cell_views.tcl

set_thread_count $threads
read_physical_views
source $platform/liberty_suppressions.tcl
read_timing_views SS

# Partitions as blocks at the top
# Both views are estimates until the partitions are routed.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "copp_top"} {
    source flow/partition_views_top.tcl
    foreach partition {copp_slice copp_agg} {
        lassign [partition_views $partition slow] lef lib
        read_lef $lef
        read_liberty $lib
    }
}
