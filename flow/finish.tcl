# Antenna check, filler cells, supply connections and the final database, netlist and DEF
source flow/settings.tcl
set corners {slow}
source flow/corners.tcl
set level $::env(LEVEL)
read_db build/$level/6_2_route.odb

# Antennas
check_antennas -report_file build/$level/6_final.antenna.rpt

# Filler cells
# Decaps are left out because they have M1 shapes that can break spacing to routed wires. The placer
# wants fillers of every threshold flavour in use, so each master is taken in all of them.
set fillers {}
foreach master $filler_masters {
    foreach vt $impl_vts {
        lappend fillers [regsub {_[A-Z]+$} $master _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db build/$level/6_final.odb
write_def build/$level/6_final.def
write_verilog build/$level/6_final.v

# Parasitics for the ECO
# Extraction drops the router's patch shapes, so it runs only after the database is saved. ASAP7 has
# one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/6_final.spef
