# Detailed route from the global routing guides
source flow/settings.tcl
set corners {slow}
source flow/corners.tcl
set level $::env(LEVEL)
read_db build/$level/6_1_groute.odb

set reports build/$level/6_2_route
set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)
detailed_route -output_drc $reports.drc.rpt -output_maze $reports.maze.log -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"

write_db build/$level/6_2_route.odb
