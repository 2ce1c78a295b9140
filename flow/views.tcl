# Views of a routed partition at one corner: Liberty and SPEF, and at the typical corner the abstract and netlist
source flow/settings.tcl
set pnr_threads 2
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
set level $::env(LEVEL)
read_db build/$level/7_eco.odb
set views build/$level/views
file mkdir $views

# Constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, which would hide about 25 ps
# of hold at the top, so the views are written from a copy of the SDC without it.
set source [open constraints/${level}_func.sdc]
set copy [open $views/$level.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# Parasitics
# ASAP7 has one set of extraction rules, so the three corners' SPEF differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef

# extract_parasitics leaves the timer without them, so the timing model and the latency below are
# taken from the written SPEF. Without it the slice's mean register latency read 188.4 ps at SS
# against 242.1 ps (run 13), and the top's trees were built 55 ps short of the partitions.
read_spef $views/${level}_$corner.spef

# Timing model
source flow/insertion.tcl
source flow/final_steps.tcl
set ::clock_tree_built 1
read_sdc $views/$level.sdc
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# Mean register latency from the clk port at this corner, measured as sign-off and flat timing measure
# it. write_timing_model's clock tree paths give the earliest and latest register (150 and 218 ps at SS
# for run 08's slice, whose registers average 275 ps), so the top balances its trees to this figure.
write_insertion $views/${level}_$corner.insertion

# Abstract and netlist
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_logic_netlist $views/$level.v
}
