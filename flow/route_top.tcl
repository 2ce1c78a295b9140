# Top detailed route from the global routing guides, signals on M2 to M7
source flow/settings.tcl
source flow/settings_top.tcl
source flow/libs.tcl
set_thread_count $top_route_threads
read_db build/copp_top/6_1_groute.odb

set reports build/copp_top/6_2_route
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $reports.drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"

write_db build/copp_top/6_2_route.odb
