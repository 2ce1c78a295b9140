# Antenna check, filler cells, supply connections and the final database, netlist and DEF
source flow/settings.tcl
set corners {slow}
source flow/corners.tcl
source flow/final_steps.tcl
set level $::env(LEVEL)
read_db build/$level/6_2_route.odb

# Antennas
check_antennas -report_file build/$level/6_final.antenna.rpt

# Filler cells and the final database
finish_database build/$level/6_final

# Parasitics for the ECO
# Extraction drops the router's patch shapes, so it runs only after the database is saved. ASAP7 has
# one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/6_final.spef
