# Partition power grid: M1 and M2 rails, M5 straps over cells and macros
source flow/settings.tcl
source flow/libs.tcl
set level $::env(LEVEL)
read_db build/$level/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# A partition's M5 straps are its supply pins, which the top reaches from its M8 and M9 mesh.
if {$level eq "copp_top"} {
    define_pdn_grid -name core -voltage_domains CORE
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M5
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# Their supply pins are M4 bars across the whole macro, so the M5 straps above them only need vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

# Top mesh
# M6 and M7 stay free for the clock H-tree. The vertical M9 pitch is a sixth of the slice pitch, so
# every slice sees the same pattern of straps and, later, bumps.
if {$level eq "copp_top"} {
    set slices [lsort -real [lmap name {u_slice0 u_slice1} {lindex [[[ord::get_db_block] findInst $name] getLocation] 0}]]
    set mesh_pitch_x [expr {([lindex $slices 1] - [lindex $slices 0]) / 6.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_y -offset $mesh_offset
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_x -offset $mesh_offset
    add_pdn_connect -grid core -layers {M5 M8}
    add_pdn_connect -grid core -layers {M8 M9}
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {copp_slice copp_agg} -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid partitions -layers {M5 M8}
}

pdngen

# Supply check
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 1 "[llength $floating] supply pins are unconnected, first [lrange $floating 0 4]"
}
# The top's supplies enter through bumps, which are not in the database yet.
set terminals [expr {$level eq "copp_top" ? "-dont_require_terminals" : ""}]
check_power_grid -net VDD {*}$terminals
check_power_grid -net VSS {*}$terminals

write_db build/$level/3_pdn.odb
