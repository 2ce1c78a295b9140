# Port groups of a partition's SDC file, for flat timing's budget check and the top's ECO
# A partition's SDC sets each port group's budget as set_input_delay or set_output_delay {*}$outside
# -max or -min VALUE on a get_ports list or on a variable set to one. Every group needs both sides, once
# each, with its -min no higher than its -max. Anything else raises an error.

# The ports named by a get_ports command as written in the SDC
proc port_list {command} {
    if {[regexp {^\[get_ports \{(.*)\}\]$} $command -> ports] || [regexp {^\[get_ports (\S+)\]$} $command -> ports]} {
        return $ports
    }
    return ""
}

# Port groups of a partition's SDC: direction, side, budget and port patterns
proc sdc_port_groups {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set variables {}
    foreach {match name target} [regexp -all -inline -line {^set (\w+) (\[get_ports .*\])$} $text] {
        dict set variables $name [port_list $target]
    }
    set groups {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_(input|output)_delay\M} $line]} continue
        if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) (.*)$} $line \
                -> direction side value target]} {
            error "$file: port delay not in the budget form: '$line'"
        }
        if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $variables $name]} {
            set ports [dict get $variables $name]
        } else {
            set ports [port_list $target]
        }
        if {$ports eq ""} {
            error "$file: port list not understood in '$line'"
        }
        set group [list $direction $ports]
        if {[dict exists $groups $group $side]} {
            error "$file: $ports have a second -$side $direction delay"
        }
        dict set groups $group $side $value
    }
    if {![dict size $groups]} {
        error "$file sets no port budget"
    }
    dict for {group sides} $groups {
        lassign $group direction ports
        foreach side {max min} {
            if {![dict exists $sides $side]} {
                error "$file: $ports have no -$side $direction delay"
            }
        }
        if {[dict get $sides min] > [dict get $sides max]} {
            error "$file: $ports have a -min delay above their -max"
        }
    }
    return $groups
}

proc sdc_uncertainty {file side} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) \\\[get_clocks clk\\\]$" $text -> value]} {
        error "$file sets no $side uncertainty on clk"
    }
    return $value
}
