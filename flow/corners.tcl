# Technology, cells and macros at the corners named in $corners (slow, typical, fast)

set_thread_count $pnr_threads

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $impl_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Timing views
# The macros have a typical view alone, which serves every corner under the SDC's 10% derate.
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    set tag $corner_tag($corner)
    foreach vt $impl_vts {
        foreach group {AO_ OA_ SIMPLE_} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}${vt}VT_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
