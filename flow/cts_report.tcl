# Reports of the tree stage at both corners, on its mirrored database
source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
source flow/tree_report.tcl
set level $::env(LEVEL)
read_db build/$level/5_cts.odb
source flow/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reports at both corners
set reports build/$level/5_cts
report_tree final
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
write_slack_summary $reports.summary.rpt
set summary [open $reports.summary.rpt a]
puts $summary "hold buffers $hold_cells, [format %.1f $hold_area] um2, [format %.2f [expr {100 * $hold_area / $cell_area}]]% of [format %.1f $cell_area] um2 of cells"
close $summary
puts [exec cat $reports.summary.rpt]
report_clock_skew -setup > $reports.skew.rpt
report_clock_skew -hold >> $reports.skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
report_design_area

