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
    write_logic_netlist $prefix.v
}

# Netlist of the logic, for timing, simulation and hand-off
# Filler and tap cells have no signal pin and no timing model, and a timer that reads them makes each a
# black box with a warning. They stay in the database, the DEF and the GDS, and are left out here.
proc physical_only_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}
proc write_logic_netlist {path} {
    write_verilog -remove_cells [physical_only_masters] $path
}
