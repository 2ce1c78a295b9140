# Top power grid: rails, M5 straps, the M8 and M9 mesh over the L, and vias down to the partitions
source flow/settings.tcl
source flow/settings_top.tcl
source flow/libs.tcl
set_thread_count 4
read_db build/copp_top/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the top's rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Mesh
# M6 and M7 stay free for the H-tree, so the mesh reaches M5 by stacked vias. The vertical M9 pitch is
# a twelfth of the slice pitch, so that every slice sees the same straps and bumps.
# pdngen sets V6 cuts 34 nm apart and V8 cuts too close for the deck, hence the cut pitches.
# A full stack under a 1.6 um M8 strap takes the whole strap width in M6 and M7 at every M5 strap,
# which left no M6 track under the mesh and overflowed global routing. Two rows of cuts a stack
# leave those tracks free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_pitch [expr {([lindex [[$block findInst u_slice1] getLocation] 0] - [lindex [[$block findInst u_slice0] getLocation] 0]) / double($dbu)}]
set mesh_pitch_x [expr {$slice_pitch / 12.0}]
puts "pdn: slice pitch $slice_pitch um, M9 pitch $mesh_pitch_x um"
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_y -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_x -offset $mesh_offset
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their M5 straps are their supply pins, and the mesh reaches them with the same stacked vias.
# The halo also ends the top's own M5 straps short of each partition. It must leave them over the
# first row beside the partition, whose rails lie 0.54 and 0.81 um out.
# Sign-off's IR analysis joins a partition's supply pin to the middle of each of its straps, so all of
# a partition's current enters there. The M8 pairs over a partition are therefore spaced so that one
# pair stands on that middle line, and its stacks take more cut rows than the core's. With pairs
# every 10.08 um counted from the edge, two cut rows and M9 at a sixth of the slice pitch, the drop
# read 3.4% at the slices and 4.5% at the aggregate partition (run 16). Each cut row takes an M6
# track across the partition, and no M7 track, since the stacks land on the same straps. The core's
# M8 straps end at each halo, and the M9 pairs feed them.
set halo [lrepeat 4 $partition_grid_halo]
set pair_half [expr {($mesh_width + $mesh_spacing) / 2}]
foreach partition {copp_slice copp_agg} {
    set master [[ord::get_db] findMaster $partition]
    set centres {}
    foreach mpin [[$master findMTerm VDD] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set centre [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    set first [expr {$partition_mesh_offset + $pair_half}]
    set pairs [expr {int(ceil(($centre - $first) / $partition_mesh_pitch))}]
    set pitch [expr {round(($centre - $first) / $pairs * $dbu) / double($dbu)}]
    puts [format "pdn: %s supply pins centred at %.3f um, M8 pairs %.4f um apart" $partition $centre $pitch]
    define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo $halo
    add_pdn_stripe -grid $partition -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $partition_mesh_offset
    add_pdn_connect -grid $partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $partition_stack_rows
    add_pdn_connect -grid $partition -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# Descriptor FIFO memory
# Its supply pins are M4 bars across the whole macro, which the core's M5 straps cross. It draws the
# most current of any top cell and stands east of the short arm's last M9 strap, so it gets its own
# M8 and M9 pairs, centred on it, with a bump straight above. No H-tree wire crosses it, so its stacks
# down to M5 take every cut row. The core's M8 straps end at its halo.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set memory [$inst getMaster]
    }
}
foreach {axis size} [list x [$memory getWidth] y [$memory getHeight]] {
    set size [expr {$size / double($dbu)}]
    set pairs [expr {int(($size + $mesh_spacing) / $memory_mesh_pitch)}]
    set memory_offset($axis) [expr {($size - $pairs * $memory_mesh_pitch + $mesh_spacing + $mesh_width) / 2}]
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [$memory getName] -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $memory_mesh_pitch -offset $memory_offset(y)
add_pdn_stripe -grid macros -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $memory_mesh_pitch -offset $memory_offset(x)
add_pdn_connect -grid macros -layers {M4 M5}
# The memory grid's stacks are held to the same rows as the others: full-width arrays under its 1.6 um
# M8 straps left M6 pads 1.536 um long across M6 (M6.W.2, run 12).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Supply check
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    utl::error FLW 1 "[llength $floating] supply pins are unconnected, first [lrange $floating 0 4]"
}

# The bumps are not in the database, so the grid is checked without terminals.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db build/copp_top/3_pdn.odb
