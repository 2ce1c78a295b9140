# Estimated timing view of a placed partition for the top, one corner a session
set partition $::env(PARTITION)
source flow/corner_top.tcl
read_db build/$partition/4_place.odb

# Constraints without the clock's driving cell
# write_timing_model counts the clock port's driver into the clock tree path, and a BUFx2 into the
# unbuffered clock net of a placed partition gave 4.6 ns there. The top then took that off the capture
# edge at every partition pin, so the copy drives only the data inputs.
set sdc [exec cat constraints/${partition}_func.sdc]
set sdc [string map {"-pin Y \[all_inputs\]" "-pin Y \[all_inputs -no_clocks\]"} $sdc]
file mkdir build/copp_top/estimate
set channel [open build/copp_top/estimate/${partition}_$corner.sdc w]
puts $channel $sdc
close $channel
read_sdc build/copp_top/estimate/${partition}_$corner.sdc

# Parasitics estimate
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# Clock tree, built in this session only
# The view then has the pin load and insertion delay of a buffered tree. Its figures are estimates
# until the partition's own tree is built and routed.
clock_tree_synthesis -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

write_timing_model -library_name ${partition}_estimate_$corner build/copp_top/estimate/${partition}_$corner.lib
source flow/insertion.tcl
write_insertion build/copp_top/estimate/${partition}_$corner.insertion
