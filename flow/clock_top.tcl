# Clock tree queries shared by the top's tree and tap report scripts

# The H-tree tap above a register clock pin, found by walking the drivers up the clock network
proc tap_of {pin} {
    global tap_cache
    set net [[sta::sta_to_db_pin $pin] getNet]
    set visited {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists tap_cache($name)]} {
            set tap $tap_cache($name)
            break
        }
        lappend visited $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set tap ""
            break
        }
        set inst [$driver getInst]
        if {[string match htree_tap_* [$inst getName]]} {
            set tap [string range [$inst getName] 10 end]
            break
        }
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL"} {
            set tap ""
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        set tap ""
    }
    foreach name $visited {
        set tap_cache($name) $tap
    }
    return $tap
}

# Register clock pins of clk grouped by tap: a dict of tap to pins
# The partitions and the memory count as registers to the timer, and are left out.
proc register_groups {} {
    set groups {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set tap [tap_of $pin]
        if {$tap ne ""} {
            dict lappend groups $tap $pin
        }
    }
    return $groups
}

# Earliest and latest rising arrival at some pins in ps, and how many pins the clock does not reach
# In shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the registers
# behind one are counted apart.
proc arrival_range {pins} {
    set times {}
    set untimed 0
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        } else {
            incr untimed
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $untimed]
}

# Insertion inside a partition at the session's corner, the middle of its view's clock tree paths
proc partition_insertion {partition corner} {
    lassign [partition_views $partition $corner] lef lib
    set values {}
    set inside 0
    foreach line [split [exec cat $lib] "\n"] {
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
            set inside 1
        } elseif {$inside && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            lappend values $value
            set inside 0
        }
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
