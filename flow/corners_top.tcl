# Cells, macros and partition views at the corners named in $corners, for the top's sessions after placement
source flow/corners.tcl
set_thread_count 4

source flow/partition_views_top.tcl
foreach partition {copp_slice copp_agg} {
    read_lef [lindex [partition_views $partition slow] 0]
    foreach corner $corners {
        read_liberty -corner $corner [lindex [partition_views $partition $corner] 1]
    }
}
