# The top's netlist and global-route parasitics, for flat timing before detailed routing
#
# Port budgets are taken from flat timing of a top built on matched clock trees. Detailed routing and
# its ECO took about two hours at the top (run 10's trial), so the budgets can be measured on the
# global-route database, whose figures are estimates that the routed top's flat timing then checks.
# Signal nets take the global route's estimate. Clock nets take the placement estimate: the detailed
# router follows the H-tree's trunk guides, which trunks_top.py draws after global routing, while the
# global router's own routes of those nets, on M6 and M7 alone, added 100 ps at FF to one pad net of
# run 12 (group7: 152 against 52 ps). flow/spef_estimate.py then writes
# build/copp_top/6_1_groute_{slow,fast}.spef in the units and form of the extracted files.
# make groute_parasitics-copp_top runs both, and make flat FLAT_TOP_STAGE=6_1_groute reads the files.
source flow/settings.tcl
source flow/settings_top.tcl
set corners {slow fast}
source flow/corners_top.tcl
set level copp_top
set prefix build/copp_top/6_1_groute
read_db $prefix.odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/final_steps.tcl
set_propagated_clock [all_clocks]

# The estimate needs the router's routes in this session, so it routes globally again with the
# layers and adjustments of groute_top.tcl.
set_routing_layers -signal M2-M7 -clock M6-M7
foreach {layer adjustment} $top_groute_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# estimate_parasitics adds the corner's name to the file name.
estimate_parasitics -global_routing -spef_file ${prefix}_signal.spef
estimate_parasitics -placement -spef_file ${prefix}_clock.spef
set stream [open ${prefix}_clock_nets.txt w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $stream [$net getName]
        incr count
    }
}
close $stream
puts "groute_spef: $count clock nets take the placement estimate"
if {!$count} {
    utl::error FLW 30 "no clock net in $prefix.odb"
}
write_logic_netlist $prefix.v
