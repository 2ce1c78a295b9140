# Static IR drop of the top's grid, from the bumps to the partitions' supply pins
source flow/settings.tcl
source flow/settings_top.tcl
set_thread_count 3

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/copp_top/3_pdn.odb"}]
set bump_file [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "signoff/copp_top.bumps.toml"}]
set output [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/copp_top/grid"}]
set spread [expr {[info exists ::env(SPREAD)] && $::env(SPREAD) eq "1"}]
file mkdir $output
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layer resistances
# The tech LEF carries none, so we take sign-off's figures: ohms per square for metals, per cut for vias.
set layer_ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Partition and memory power
# Each partition draws the total of its own sign-off run, as in sign-off's IR check. Before those runs
# exist, PARTITION_MW gives planning figures (for example "copp_slice 32.6 copp_agg 29.8").
package require json
set power_mw {}
if {[info exists ::env(PARTITION_MW)]} {
    set power_mw $::env(PARTITION_MW)
} else {
    foreach level {copp_slice copp_agg} {
        set report build/signoff/$level/report.json
        if {![file exists $report]} {
            utl::error FLW 28 "$report is missing: run $level's sign-off, or give PARTITION_MW"
        }
        set channel [open $report]
        set figures [dict get [json::json2dict [read $channel]] figures]
        close $channel
        if {![dict exists $figures power_mw] || ![string is double -strict [dict get $figures power_mw]]} {
            utl::error FLW 29 "$report gives no power_mw"
        }
        dict set power_mw $level [dict get $figures power_mw]
    }
}
puts "grid: partition power $power_mw mW"
set partitions [dict keys $power_mw]
foreach master $macro_masters {
    dict set power_mw $master $memory_power_mw
}
# The top's own cells and the memory take their power from a sign-off run when one is given (POWER,
# its power/instances.tsv), so that the estimate can run on the final database too.
set cell_watts {}
if {[info exists ::env(POWER)]} {
    set table [open $::env(POWER)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line "\t"] name cell internal switching leakage total
        if {$cell ni $partitions} {
            dict set cell_watts $name $total
        }
    }
    close $table
    if {![dict size $cell_watts]} {
        utl::error FLW 25 "no instance power in $::env(POWER)"
    }
}
set loads {}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $cell_watts $name] && [[$inst getMaster] getName] ni $partitions} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $cell_watts $name]
        incr powered
        continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $power_mw $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $power_mw $master] * 1e-3}]
        lappend loads $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 20 "no power for [$inst getName] ($master)"
    }
}

if {[dict size $cell_watts]} {
    puts "grid: $powered of the top's instances at their sign-off power"
}

# Current spread along the partitions' straps
# The solver makes a pin one node, joined to the centre of each of its shapes, so a partition's
# current enters its M5 straps at their middles and runs up to 13 um along them to a stack. With
# SPREAD=1 the partition draws nothing itself, and small loads spread_step apart on each strap draw
# its power instead, as the cells below the strap do.
set owner {}
if {$spread} {
    set step [expr {round($spread_step * $dbu)}]
    set strap_dbu [expr {round($strap_width * $dbu)}]

    # The load cells come from a LEF written here, since timing only knows masters that were read.
    set lef [open $output/grid_load.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach {rail use} {VDD POWER VSS GROUND} {
        puts $lef "MACRO grid_load_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $strap_width BY $strap_width ;"
        puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
        puts $lef "        RECT 0 0 $strap_width $strap_width ;\n    END\n  END $rail\nEND grid_load_$rail"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef -library $output/grid_load.lef

    foreach rail {VDD VSS} {
        set net [$block findNet $rail]
        set load_master [[ord::get_db] findMaster grid_load_$rail]
        foreach inst $loads {
            if {[[$inst getMaster] getName] ni $partitions} {
                continue
            }
            set points {}
            foreach geometry [[$inst findITerm $rail] getGeometries] {
                lassign $geometry layer box
                if {[$layer getName] ne "M5"} {
                    continue
                }
                for {set y [expr {[$box yMin] + $step / 2}]} {$y + $strap_dbu <= [$box yMax]} {incr y $step} {
                    lappend points [list [$box xMin] $y]
                }
            }
            set watts [expr {[dict get $power_mw [[$inst getMaster] getName]] * 1e-3 / [llength $points]}]
            psm::set_inst_power $inst [sta::cmd_scene] 0
            set index 0
            foreach point $points {
                set load [odb::dbInst_create $block $load_master "grid_load_${rail}_[$inst getName]_[incr index]"]
                $load setLocation {*}$point
                $load setPlacementStatus FIRM
                [$load findITerm $rail] connect $net
                psm::set_inst_power $load [sta::cmd_scene] $watts
                dict set owner [$load getName] [$inst getName]
            }
            puts "grid: [$inst getName] $rail spread over $index loads"
        }
    }
}

# Bumps
# Each rail is fed at its bumps, 1.6 um squares on its M9 straps, as one pin of the net.
set bumps [open $bump_file]
set sources {VDD {} VSS {}}
set rail ""
foreach line [split [read $bumps] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
        continue
    }
    if {$rail ne "" && [regexp {\[\s*"(\w+)",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $line -> layer x y]} {
        dict lappend sources $rail [list $layer $x $y]
    }
}
close $bumps
set half [expr {round($bump_size * $dbu / 2)}]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {![llength [dict get $sources $rail]]} {
        utl::error FLW 21 "no $rail bumps in $bump_file"
    }
    set straps {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
                lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set port [odb::dbBTerm_create $net "${rail}_bumps"]
    $port setSigType [$net getSigType]
    set pin [odb::dbBPin_create $port]
    foreach bump [dict get $sources $rail] {
        lassign $bump layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        # A bump that misses its rail's straps would float, so the map must match this grid.
        set landed 0
        foreach strap $straps {
            lassign $strap x_low y_low x_high y_high
            if {$x - $half >= $x_low && $x + $half <= $x_high && $y >= $y_low && $y <= $y_high} {
                set landed 1
                break
            }
        }
        if {!$landed} {
            utl::error FLW 22 "$rail bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the M9 straps"
        }
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "grid: $rail fed at [llength [dict get $sources $rail]] bumps from $bump_file"
}

# The top's share of the drop, from its locked limits
set limit_pct ""
set limits [open signoff/copp_top.limits.toml]
foreach line [split [read $limits] "\n"] {
    regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
}
close $limits
if {$limit_pct eq ""} {
    utl::error FLW 27 "no ir_drop_pct in signoff/copp_top.limits.toml"
}
set over {}

# Solve each rail
foreach rail {VDD VSS} {
    set voltages $output/$rail.voltage.csv
    file delete -force $voltages
    analyze_power_grid -net $rail -voltage_file $voltages -enable_em -em_outfile $output/$rail.current.csv
    if {![file exists $voltages]} {
        utl::error FLW 23 "the solver wrote no voltages for $rail"
    }

    # Worst drop at each load
    # A pin has one row in the voltage file, placed at the mean of its shapes' centres.
    set reference [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
    set worst {}
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {[dict exists $owner $inst]} {
            set inst [dict get $owner $inst]
        }
        set drop [expr {abs($reference - $volts)}]
        if {![dict exists $worst $inst] || $drop > [lindex [dict get $worst $inst] 0]} {
            dict set worst $inst [list $drop $x $y]
        }
    }
    close $csv
    foreach inst $loads {
        set name [$inst getName]
        if {![dict exists $worst $name]} {
            utl::error FLW 24 "no $rail voltage at $name"
        }
        lassign [dict get $worst $name] drop x y
        set percent [expr {100 * $drop / $supply_volts}]
        puts [format "grid: %s %-28s worst %5.1f mV %5.2f %% at (%.3f, %.3f)" $rail $name \
            [expr {$drop * 1e3}] $percent $x $y]
        if {$spread && [[$inst getMaster] getName] in $partitions && $percent > $limit_pct} {
            lappend over "$rail $name [format %.2f $percent]%"
        }
    }
}

# With the current spread, every partition's drop must stay within the top's share.
if {$spread} {
    if {[llength $over]} {
        utl::error FLW 26 "over the top's $limit_pct% share: [join $over {, }]"
    }
    puts "grid: every partition within the top's $limit_pct% share"
}
