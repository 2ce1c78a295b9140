# Last step of a routed stage: filler cells, supply connections, and the database, netlist and DEF

# Decaps are left out because they have M1 shapes that can break spacing to routed wires. The placer
# wants fillers of every threshold flavour in use, so each master is taken in all of them. Callers
# extract only after this, since extraction drops the router's patch shapes.
proc finish_database {prefix} {
    global filler_masters impl_vts
    set fillers {}
    foreach master $filler_masters {
        foreach vt $impl_vts {
            lappend fillers [regsub {_[A-Z]+$} $master _$vt]
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db $prefix.odb
    write_def $prefix.def
    write_verilog $prefix.v
}
