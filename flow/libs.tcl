# Technology, cells and macros at SS, shared by every OpenROAD stage

set_thread_count $threads

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $impl_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Timing views
source $platform/liberty_suppressions.tcl
foreach vt $impl_vts {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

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
