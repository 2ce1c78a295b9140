# Cells, macros and partition views at one corner, for the top's sessions after placement

source flow/settings.tcl
set_thread_count 4
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $impl_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Timing views
# The memories have one typical view, which every corner reads under its 10% derate.
source $platform/liberty_suppressions.tcl
foreach vt $impl_vts {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner_code}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_code}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Partitions, from their routed views once they exist
source flow/partition_views_top.tcl
if {[info exists top_reads_partitions]} {
    foreach partition {copp_slice copp_agg} {
        lassign [partition_views $partition $corner] lef lib
        read_lef $lef
        read_liberty $lib
    }
}
