#!/usr/bin/env bash
# Routed ECO in rounds: eco_rounds.sh LEVEL SCRIPT (flow/eco.tcl for a partition, flow/eco_top.tcl)
#
# The first round works on the final stage's database: slew and hold, and at the top the tap
# compensation first. Its new nets are timed from estimates until they are routed, so its hold and the
# top's taps are read again on the extraction. If that leaves a hold miss at FF, or taps to retune, a
# second round resizes the top's delay buffers and repairs hold on the first round's database and
# extraction.
set -euo pipefail
level=$1
script=$2
dir=build/$level

LEVEL=$level ECO_ROUND=1 flow/eco_attempts.sh "$dir/7_eco" "$script"
wns=$(awk '$1 == "round" && $3 == "fast" && $5 == "wns" {print $6}' "$dir/7_eco.hold")
if [ -z "$wns" ]; then
    echo "eco: no hold slack in $dir/7_eco.hold" >&2
    exit 1
fi
if awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}' || grep -q "retune taps" "$dir/7_eco.hold"; then
    echo "eco: the first round left hold at $wns ps once extracted, or taps to retune, so a second round runs"
    cat "$dir/7_eco.hold"
    rm -f "$dir"/7_eco_r1.*
    for suffix in .odb .def .v .spef .hold .before.rpt .after.rpt .drc.rpt .slew.rpt .branches.rpt .branch_stops _slow.spef _typical.spef _fast.spef; do
        # A round that changed nothing routes nothing and writes no routing report, and only the
        # top writes a slew report and a SPEF for each corner.
        if [ -e "$dir/7_eco$suffix" ]; then
            mv "$dir/7_eco$suffix" "$dir/7_eco_r1$suffix"
        fi
    done
    LEVEL=$level ECO_ROUND=2 flow/eco_attempts.sh "$dir/7_eco_round2" "$script"
    cat "$dir/7_eco.hold"
else
    echo "eco: hold at $wns ps once extracted, so one round stands"
    rm -f "$dir"/7_eco_r1.*
fi
