# Steps shared by the project's timing checks (checks/flat_timing.tcl, checks/views_readback.tcl)

# Clock gates held open, for the checks that time a mode with scan_en or an enable held at 1
# The ICG's only rising arc from CLK to GCLK has no condition, and OpenSTA drops such an arc once a
# conditional arc of the same pins is known to be on. ENA or SE held at 1 (SE by scan_en in shift)
# does that, and the registers behind the gate then get no clock. We mark those pins don't care in
# the calling session only. OpenSTA then keeps every CLK to GCLK arc, which are the arcs of the open
# gate, and the clock passes with the delays that the library gives that gate. The pins are inputs of
# the gate alone, so no other cell sees the change. Returns the pins so marked.
proc open_held_clock_gates {} {
    set held_pins {}
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        foreach pin_name {ENA SE} {
            set pin [get_pins [get_full_name $gate]/$pin_name]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held_pins $pin
            }
        }
    }
    if {[llength $held_pins]} {
        # Each of these pins then differs from the 1 that OpenSTA propagates, which it reports as STA-1521.
        suppress_msg 1521
        set_logic_dc $held_pins
    }
    return $held_pins
}

# Drivers with a load that the parasitics leave unannotated
# Every driver with a load must be annotated to the last load. The clock tree builder's dummy loads
# (clkload*) drive no net, so they have nothing to annotate and are passed over by that rule. Returns
# the number of drivers listed, the names of those missed and the number that drive no net. An
# unparsed report is an error.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
              -> unannotated partial]} {
        error "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set section ""
    set missed {}
    set no_net 0
    foreach text [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $text -> partially]} {
            set section [expr {$partially eq "" ? "none" : "partial"}]
        } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $text -> name]} {
            lappend missed $name
        } elseif {$section eq "none" && [regexp {^ (\S.*)$} $text -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [$pin net] eq "NULL"} {
                incr no_net
            } else {
                lappend missed $name
            }
        }
    }
    if {$no_net + [llength $missed] != $unannotated + $partial} {
        error "the list of unannotated drivers has [expr {$no_net + [llength $missed]}] names for\
            [expr {$unannotated + $partial}] drivers"
    }
    return [list [expr {$unannotated + $partial}] $missed $no_net]
}
