# Technology, cells and macros at the corners named in $corners (slow, typical, fast)
source flow/cell_views.tcl

set_thread_count $pnr_threads
read_physical_views
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    read_timing_views $corner_tag($corner) -corner $corner
}
