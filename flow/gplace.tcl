# Global placement, timing driven, with the checks that CI holds the partition to
source flow/settings.tcl
source flow/libs.tcl
set level $::env(LEVEL)
read_db build/$level/4_1_scan.odb
source flow/timing_setup.tcl

# Global placement
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad -timing_driven

# Timing checks
# An endpoint without a constraint stops the flow here. SI pins have no driver until the chains are
# stitched, and at the top a scan_out port driven straight from a partition whose chain is not yet
# stitched has no arc in the partition's timing model, so both are counted apart.
estimate_parasitics -placement
set report build/$level/4_2_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set block [ord::get_db_block]
set unstitched 0
set unconstrained {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[regexp {^(.*)/SI$} $name -> inst_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    if {[regexp {^scan_out\[\d+\]$} $name]} {
        set driver ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
            incr unstitched
            continue
        }
    }
    lappend unconstrained $name
}
close $channel
puts "check_setup: $unstitched scan pins wait for stitching, [llength $unconstrained] other findings"
if {[llength $unconstrained]} {
    utl::error FLW 2 "check_setup found [llength $unconstrained] unconstrained or unclocked pins, first [lrange $unconstrained 0 4] (see $report)"
}
report_checks -path_delay max -group_path_count 5 -format end
report_wns
report_tns

write_db build/$level/4_2_gplace.odb

# Legal copy for the floorplan check
# Global placement leaves cells overlapping the edges of the keep-outs, so CI judges them after a plain
# legalization. The flow itself goes on from the database above.
detailed_placement
write_db build/$level/4_2_gplace_legal.odb
