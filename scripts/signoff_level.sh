#!/usr/bin/env bash
# Sign-off of one final layout: the command and the project's own checks
# Usage: scripts/signoff_level.sh NAME CONFIG FINAL_DB HANDOFF_DIR DESIGN_FILE
# The command runs every check in both modes. The own scripts measure what
# it does not: clock arrivals against the insertion cap and the skew
# schedule, hold-buffer area and SLVT share, the floorplan targets, the scan
# shift through every chain, idle power and the four-state reset check.
# They run beside the command, every one runs, and the script fails at the
# end if any of them failed. RECORD=1 renews the level's rows of
# runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

name=$1
config=$2
final_db=$3
handoff=$4
design=$5
cores=${SIGNOFF_CORES:-6}
threads=${NUM_THREADS:-8}
signoff_out=build/signoff/$name
own=build/signoff/own_$name

for file in "$config" "$final_db" "$handoff/wtu.v" "$handoff/wtu_tt.spef" "$design"; do
    test -f "$file" || { echo "signoff $name: $file is missing"; exit 1; }
done

mkdir -p "$own"
rm -f "$own/failed"
openroad_run="openroad -threads $threads -no_init -no_splash -exit"

run() {
    local check=$1
    shift
    echo "signoff $name: $check started"
    if "$@" > "$own/$check.log" 2>&1; then
        echo "signoff $name: $check passed"
    else
        tail -n 20 "$own/$check.log"
        echo "$check" >> "$own/failed"
    fi
}

run command signoff run "$config" -j "$cores" ${RECORD:+--record} --out "$signoff_out" &
run clocks env IN="$final_db" SPEF_DIR="$handoff" OUT="$own/clock_check.rpt" $openroad_run scripts/clock_check.tcl &
run area env IN="$final_db" OUT="$own/area_check.rpt" $openroad_run scripts/area_check.tcl &
run floorplan env IN="$final_db" $openroad_run scripts/check_floorplan.tcl &
run scan env IN="$handoff/wtu.v" OUT="$own/scan_shift.rpt" WORK="$own/scan" bash scripts/scan_shift.sh &
run idle env NETLIST="$handoff/wtu.v" SPEF="$handoff/wtu_tt.spef" OUT="$own/idle_power.rpt" WORK="$own/power" \
    bash scripts/idle_power.sh &
run xcheck env DESIGN="$design" OUT="$own/xcheck" bash scripts/xcheck.sh &
wait

tail -n 3 "$own/command.log"
if [ -s "$own/failed" ]; then
    echo "signoff $name: failed: $(sort "$own/failed" | tr '\n' ' ')"
    exit 1
fi
echo "signoff $name: every check passed"
