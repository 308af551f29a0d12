#!/usr/bin/env bash
# Scan shift simulation through every chain of the hand-off netlist
# Usage: scripts/scan_shift.sh [--bad[=cut|swap|gate]] [NETLIST]; --bad runs on a damaged copy, which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${IN:-build/handoff/wtu.v}
damage=""
for argument in "$@"; do
    case $argument in
        --bad) damage=cut ;;
        --bad=cut|--bad=swap|--bad=gate) damage=${argument#--bad=} ;;
        -*) echo "usage: $0 [--bad[=cut|swap|gate]] [NETLIST]" >&2; exit 2 ;;
        *) netlist=$argument ;;
    esac
done

work=${WORK:-build/scan}
if [ -n "$damage" ]; then
    work=${WORK:-build/scan}/bad_$damage
fi
report=${OUT:-$work/scan_shift.rpt}
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report" "$work"/{trace.json,scan_setup.vh,clock_gates.v,macros.txt,sim.vvp,sim.log}

fail() {
    printf 'Scan shift check of %s\n\nFAIL %s\nSCAN SHIFT FAIL\n' "$netlist" "$1" | tee "$report"
    exit 1
}

# Tools and inputs
for tool in python3 tclsh yosys iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
test -f "$netlist" || fail "netlist $netlist not found"

settings=$(tclsh <<'EOF'
source flow/settings.tcl
puts [join $lib_files(typical) " "]
puts $macro_names
EOF
) || fail "cannot read the Liberty files and macros from the flow settings"
libraries=$(sed -n 1p <<< "$settings")
macros=$(sed -n 2p <<< "$settings")
test -n "$libraries" || fail "the flow settings list no Liberty files"
for library in $libraries; do
    test -f "$library" || fail "Liberty file $library not found"
done

# Cell models
# Every Liberty file gives pin directions. Standard cells are simulated from
# their Liberty functions, which Yosys turns into Verilog, and the macros
# from the project's own models. Yosys writes each flop as a non-blocking
# assignment, so clock tree buffers, which add only delta cycles here, cannot
# race the data.
read_pins=""
read_cells=""
for library in $libraries; do
    read_pins="$read_pins read_liberty -lib -ignore_miss_func $library;"
    case " $macros " in
        *" $(basename "${library%%.lib*}") "*) ;;
        *) read_cells="$read_cells read_liberty -ignore_miss_func $library;" ;;
    esac
done
yosys -q -p "$read_pins write_json $work/pins.json" > "$work/yosys.log" 2>&1 \
    || fail "Yosys could not read the Liberty pins (see $work/yosys.log)"
yosys -q -p "$read_cells write_verilog -noattr $work/cells.v" >> "$work/yosys.log" 2>&1 \
    || fail "Yosys could not turn the Liberty functions into models (see $work/yosys.log)"

# Damaged copy
if [ -n "$damage" ]; then
    python3 scripts/scan_chains.py damage "$damage" "$netlist" "$work/damaged.v" --ports "$work/pins.json" \
        || fail "could not damage $netlist"
    netlist=$work/damaged.v
fi

# Chains
start=$(date +%s)
python3 scripts/scan_chains.py trace "$netlist" --ports "$work/pins.json" --directory "$work" \
    --liberty $libraries --macro $macros > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"
test -f "$work/trace.json" || fail "the chain trace crashed (see $work/trace.log)"
if [ $traced -ne 0 ]; then
    python3 scripts/scan_chains.py report "$work/trace.json" --output "$report"
    exit 1
fi

# Simulation
models=""
for macro in $(cat "$work/macros.txt"); do
    test -f "rtl/models/$macro.v" || fail "no simulation model rtl/models/$macro.v"
    models="$models rtl/models/$macro.v"
done
reason=""
if ! iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb -I "$work" tests/scan/scan_shift_tb.v "$netlist" \
        "$work/cells.v" "$work/clock_gates.v" $models > "$work/compile.log" 2>&1; then
    reason="Icarus could not compile the netlist (see $work/compile.log)"
else
    timeout "${SCAN_TIMEOUT:-600}" vvp -n "$work/sim.vvp" +seed="${SCAN_SEED:-1}" > "$work/sim.log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        reason="the simulation timed out"
    elif [ $status -ne 0 ]; then
        reason="the simulation ended with status $status (see $work/sim.log)"
    fi
fi
echo "Trace and simulation took $(( $(date +%s) - start )) s"

python3 scripts/scan_chains.py report "$work/trace.json" --log "$work/sim.log" ${reason:+--reason "$reason"} \
    --output "$report"
