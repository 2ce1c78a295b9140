# Yosys synthesis of one level
yosys -import
source flow/settings.tcl

set level $::env(LEVEL)
set out $::env(OUT)

# Libraries at SS
foreach vt [lsort -unique [concat $logic_vts $flop_vt R]] {
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty -lib $lib_dir/$master.lib
}

set logic_libs {}
foreach vt $logic_vts {
    foreach group {AO_ OA_ SIMPLE_} {
        lappend logic_libs -liberty $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz
    }
    lappend logic_libs -liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
foreach {option lib} $logic_libs {
    read_liberty -lib $lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib

# Read and elaborate
# The top sees its partitions as black boxes, since they are hardened apart.
# Arrays stay flops, because every memory sits behind a wrapper.
set blackboxes {}
if {$level eq "copp_top"} {
    set blackboxes {--blackboxed-module copp_slice --blackboxed-module copp_agg}
}
read_slang --top $level --no-implicit-memories {*}$blackboxes {*}$::env(RTL)
hierarchy -check -top $level

# Each slice path keeps its own station registers, which equal ones on the
# other paths would otherwise be merged into.
if {$level eq "copp_top"} {
    yosys proc
    yosys flatten
    yosys setattr -set keep 1 t:\$dff n:*u_station* %i
}

# Generic synthesis
# No adder map: ABC builds the carry chains from gates, which was faster at this size than FA and HA cells.
synth -top $level -flatten -noabc
opt_clean -purge

# Name each flop after its register before mapping inverts its output
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops and logic
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge
abc -D $clock_period_ps {*}$logic_libs {*}$dont_use
opt_clean -purge

# Netlist clean-up
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf {*}$synth_buffer
opt_clean -purge
autoname
check -assert -mapped
tee -o $out/synth_stat.txt stat
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# The partitions are hardened with their default parameters, which the black-box instances still
# carry. OpenROAD's netlist reader does not take them, so they are dropped from the netlist.
if {$level eq "copp_top"} {
    set channel [open $out/1_synth.v]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set partition ""
    foreach line $lines {
        if {[regexp {^  (copp_slice|copp_agg) #\($} $line -> partition]} continue
        if {$partition ne ""} {
            if {[regexp {^  \) (\S+) \($} $line -> name]} {
                lappend kept "  $partition $name ("
                set partition ""
            }
            continue
        }
        lappend kept $line
    }
    set channel [open $out/1_synth.v w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
