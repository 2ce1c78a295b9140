# Design repair, detailed placement, reports and the partition's abstract
source flow/settings.tcl
source flow/libs.tcl
set level $::env(LEVEL)
read_db build/$level/4_2_spares.odb
source flow/timing_setup.tcl
estimate_parasitics -placement

# Repair
# The top is not repaired for setup here. Its partitions are timed by models written from unrouted
# databases, whose boundary checks are not yet trustworthy, and the top closes on flat timing.
repair_design -max_utilization 90
if {$level ne "copp_top"} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 5
}

# Detailed placement
# Mirroring follows in a session of its own (flow/mirror.tcl), where it repeats exactly.
detailed_placement
check_placement -verbose
write_db build/$level/4_2_dpl.odb
