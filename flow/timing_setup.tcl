# SS corner setup for placement: constraints, cell choices, parasitics and routing layers

# Functional constraints
# Every STA warning raised while they are read is taken as an error, so a name that matches nothing stops the flow.
rename ::sta::sta_warn ::flow_sta_warn
proc ::sta::sta_warn {id msg} {
    utl::error STA $id $msg
}
read_sdc constraints/${level}_func.sdc
rename ::sta::sta_warn {}
rename ::flow_sta_warn ::sta::sta_warn

# Cells kept from repair
foreach pattern $impl_dont_use {
    set_dont_use [get_lib_cells */$pattern]
}
foreach pattern $impl_lifted {
    unset_dont_use [get_lib_cells */$pattern]
}

# Parasitics estimate
# The platform's clock wire figure is for M3; our trees run on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer

# Routing layers
# M1 carries only cell pins and rails.
set_routing_layers -signal M2-$top_layer($level) -clock M2-$top_layer($level)
set_global_routing_layer_adjustment M2-$top_layer($level) 0.4

# Setup and hold at every corner of the session
proc write_slack_summary {path} {
    set summary [open $path w]
    foreach corner $::corners {
        foreach {side check} {max setup min hold} {
            puts $summary [format "%s %s wns %.1f tns %.1f" $corner $check [sta::worst_slack -corner $corner -$side] \
                [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    close $summary
}
