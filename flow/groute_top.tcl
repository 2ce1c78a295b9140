# Top global route on M2 to M7 with the H-tree on M6 and M7, and its timing at SS and FF
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
source flow/eco_steps.tcl
set level copp_top
read_db build/copp_top/5_cts.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
false_hold_into_estimates

# Layers
# Non-leaf clock nets, which are the H-tree and the upper levels of the register trees, take M6 and
# M7. Leaf clock nets and signals take M2 to M7, and M8 and M9 carry only the mesh. The notch has no
# capacity at all.
set_routing_layers -signal M2-M7 -clock M6-M7
foreach {layer adjustment} $top_groute_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The register trees' root nets come with a double-spacing rule. The router gave them up one at a
# time, each after another full round of congestion iterations, so they are taken off first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Notch margin
# The 1.08 um margin between the long arm's core and the notch has no rows, and the router landed M5
# vias there against the notch's obstruction. M4 and M5 are blocked over the margin, except for a gap
# around the clk pin. The H-tree script moves that pin along the edge after placement, so the gap is
# taken here from where the pin now stands. M3 and M7 stay open: with M3 blocked as well global
# routing detoured the band again, and with M7 blocked it still ran via stacks through the margin.
# Run 12 still ended with ten line ends 0.069 um below the notch (M7 wires ending on an M6-M7 via at
# the top M6 track, and one M5 wire in the clk gap), which detailed routing could not clear. M6 is
# therefore blocked over the top 0.5 um of the margin, so that no via lands on those tracks, and the
# gap at clk is 0.6 um either side of the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"
            && ($notch eq "" || [$box getDX] * [$box getDY] > [$notch getDX] * [$notch getDY])} {
        set notch $box
    }
}
set margin_y [expr {[$notch yMin] - round($core_margin * $dbu)}]
set strip_y [expr {[$notch yMin] - round(0.5 * $dbu)}]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_gap [expr {round(0.6 * $dbu)}]
foreach {layer low} [list M4 $margin_y M5 $margin_y M6 $strip_y] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [$notch xMin] $low [expr {[$clk_box xMin] - $clk_gap}] [$notch yMin]
    odb::dbObstruction_create $block $tech_layer [expr {[$clk_box xMax] + $clk_gap}] $low [$notch xMax] [$notch yMin]
}
puts [format "groute: M4 and M5 blocked under the notch and M6 on its top 0.5 um, open 0.6 um either side of clk at x %.3f um" \
    [expr {double([$clk_box xMin]) / $dbu}]]

# Buffers on nets over a partition can land 30 um or more from the nearest row. A repeater that
# repair_design puts among the stations' fixed flops may find no site at all (DPL-0036, run 10), so
# such repeaters are taken out again, by the names that the placer gives, before a second attempt.
# The routed ECO repairs what their nets then lack.
proc place_repairs {} {
    detailed_placement -max_displacement {3000 600}
}

proc legalize_repair {} {
    if {![catch {tee -variable log -quiet place_repairs}]} {
        return
    }
    set stranded {}
    foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            utl::error FLW 30 "detailed placement failed on $name, which is no repair buffer"
        }
        lappend stranded $name
    }
    if {![llength $stranded]} {
        utl::error FLW 31 "detailed placement failed and named no instance"
    }
    puts "groute: [llength $stranded] repeaters without a legal site removed: $stranded"
    remove_buffers {*}$stranded
    place_repairs
}

set reports build/copp_top/6_1_groute
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# Slew and load repair
# Station nets that detour around the band reached 500 to 790 ps of slew once routed, so signal nets
# are buffered on the routed estimates here. Clock nets are left alone. Timing repair stays with the
# tree stage, because the trunk nets' guides are replaced after this stage and these parasitics
# overstate the H-tree.
# With slew and load margins here, repair_design's own legalization failed on two repeaters among
# the stations' fixed flops (DPL-0036, run 10), so the margins are left to the routed ECO.
global_route -start_incremental
repair_design -max_utilization 90
legalize_repair
global_route -end_incremental -congestion_report_file $reports.congestion_incremental.rpt
estimate_parasitics -global_routing

# Drivers of nets still over the limit
# insert_buffer stops with a floating-point exception on global-route parasitics, so the buffers are
# inserted on placement estimates, and the routed ones are taken again after the incremental route.
global_route -start_incremental
set unbuffered [upsize_slew_drivers $reports.slew_before.rpt]
if {[llength $unbuffered]} {
    estimate_parasitics -placement
    buffer_drivers $unbuffered
}
legalize_repair
global_route -end_incremental -congestion_report_file $reports.congestion_upsized.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports.slew.rpt
puts "groute: [sta::max_slew_violation_count] pins over the slew limit after repair, clock pins included"

# Reports at SS and FF
write_slack_summary $reports.summary.rpt
report_design_area >> $reports.summary.rpt
puts [exec cat $reports.summary.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports.paths.rpt
check_placement -verbose
write_db build/copp_top/6_1_groute.odb
