# Readers of the technology, cell and macro views, for flow/libs.tcl, flow/corners.tcl and flow/corner_top.tcl

proc read_physical_views {} {
    global platform impl_vts macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $impl_vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Cells at one process corner (SS, TT or FF), with any options of read_liberty such as -corner
# The macros have a typical view alone, which serves every corner under the SDC's 10% derate.
proc read_timing_views {code args} {
    global lib_dir impl_vts macro_masters
    foreach vt $impl_vts {
        foreach group {AO_ OA_ SIMPLE_} {
            read_liberty {*}$args $lib_dir/asap7sc7p5t_${group}${vt}VT_${code}_nldm_211120.lib.gz
        }
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty {*}$args $lib_dir/$master.lib
    }
}
