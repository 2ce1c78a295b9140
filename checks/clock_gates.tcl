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
