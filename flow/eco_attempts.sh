#!/usr/bin/env bash
# Routed ECO with its retries: eco_attempts.sh PREFIX SCRIPT
#
# Detailed routing of an ECO can stop with DRT-1231 on a pin of a net that was not touched, whose
# access points the kept wires cover. Each retry also reroutes the nets of every pin named so far
# (ECO_PINS), and after four attempts every net is routed again from its guides (ECO_REROUTE_ALL).
set -u
prefix=$1
script=$2
pins=$prefix.pins
: > "$pins"

for attempt in 1 2 3 4; do
    log=$prefix.attempt$attempt.log
    ECO_PINS=$pins openroad -no_init -no_splash -exit "$script" 2>&1 | tee "$log"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        exit 0
    fi
    found=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}' | sort -u)
    if [ -z "$found" ]; then
        echo "eco: attempt $attempt failed without DRT-1231" >&2
        break
    fi
    new=$(comm -23 <(echo "$found") <(sort -u "$pins"))
    if [ -z "$new" ]; then
        echo "eco: attempt $attempt failed on pins that were already rerouted" >&2
        break
    fi
    echo "$new" >> "$pins"
    echo "eco: attempt $attempt stopped on DRT-1231, rerouting the nets of $(wc -l < "$pins") pins as well"
done

ECO_REROUTE_ALL=1 openroad -no_init -no_splash -exit "$script"
