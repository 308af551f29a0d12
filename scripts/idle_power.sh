#!/usr/bin/env bash
# Idle standard-cell power against the sustained workload's, at the typical corner
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/handoff/wtu.v}
odb=${ODB:-}
out=${OUT:-build/power/idle_power.rpt}
work=${WORK:-build/power/run}
idle_activity=${IDLE_ACTIVITY:-idle}

# The specification's idle limit, and the share of pins that sign-off's own
# power check asks the workload to annotate
limit_pct=15
annotated_min_pct=95

# Parasitics come from the SPEF, or else from placement in the database
# that ODB names.
if [ -n "$odb" ] && [ -n "${SPEF:-}" ]; then
    echo "IDLE POWER FAIL: give SPEF or ODB, not both"
    exit 1
fi
if [ -n "$odb" ]; then
    spef=""
else
    spef=${SPEF:-build/handoff/wtu_tt.spef}
fi

# A failure waits for the builds, simulations and sessions still running
fail() {
    echo "IDLE POWER FAIL: $1"
    mkdir -p "$(dirname "$out")"
    printf 'Idle power check failed: %s\n' "$1" > "$out"
    wait || true
    exit 1
}

# Tools and inputs
for tool in verilator openroad awk; do
    command -v $tool >/dev/null || fail "$tool not found"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
kit_files="$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v $kit_models/asap7sc7p5t_OA_RVT_TT_201020.v
    $kit_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit_models/empty.v"
macro_models="rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v"
bench_files="tb/wtu_ref.sv tb/wtu_tb_axi.sv tb/wtu_tb_pixel.sv tb/wtu_tb_ring.sv tb/wtu_tb.sv"
own_files="tests/power/trace.vlt tests/power/idle_tb.sv tests/power/workload_top.sv tests/power/seq_cells.v"
for file in "$netlist" ${spef:+"$spef"} ${odb:+"$odb"} $kit_files $macro_models $bench_files $own_files \
        flow/settings.tcl constraints/wtu_func.sdc scripts/idle_power.tcl; do
    test -s "$file" || fail "$file is missing"
done
case "$idle_activity" in
    idle|workload) ;;
    *) fail "IDLE_ACTIVITY is idle or workload, not $idle_activity" ;;
esac

rm -rf "$work"
mkdir -p "$work" "$(dirname "$out")"
start=$(date +%s)

# Gate netlist for simulation
# The kit has behavioural models in RVT only, and the flavours share their
# functions, so LVT and SLVT cells are simulated under their RVT names.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/wtu_sim.v"

# Builds
# Both models are verilated side by side, then compiled by one make that
# shares four jobs between them. Functions are split and the slow parts
# compiled without optimization, which takes a build of about 160,000 traced
# pins from over ten minutes to a few.
verilate() {
    local top=$1 name=$2
    shift 2
    verilator --cc --exe --main --timing --trace --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --output-split-cfuncs 2000 --output-split-ctrace 2000 \
        --timescale 1ns/1ps --top-module "$top" -Mdir "$work/$name" -o sim \
        tests/power/trace.vlt "$@" "$work/wtu_sim.v" $kit_files tests/power/seq_cells.v $macro_models \
        > "$work/$name.verilate.log" 2>&1
}

runs="workload"
verilate wtu_power_workload workload tests/power/workload_top.sv $bench_files &
workload_verilate=$!
if [ "$idle_activity" = idle ]; then
    runs="idle workload"
    verilate wtu_power_idle idle tests/power/idle_tb.sv &
    wait $! || fail "idle model failed to verilate, see $work/idle.verilate.log"
fi
wait $workload_verilate || fail "workload model failed to verilate, see $work/workload.verilate.log"

{
    echo "all: $runs"
    for run in $runs; do
        top=wtu_power_$run
        printf '%s:\n\t$(MAKE) -C %s -f V%s.mk OPT_FAST=-O1 OPT_SLOW=-O0 > %s 2>&1\n' \
            $run "$work/$run" $top "$work/$run.build.log"
    done
} > "$work/build.mk"
make -j 4 -f "$work/build.mk" > /dev/null 2>&1 || fail "the models failed to build, see $work/*.build.log"

# Simulations
timeout 1200 "$work/workload/sim" +test=workload +period_ns=1.111 +vcd="$work/workload_run.vcd" \
    > "$work/workload.sim.log" 2>&1 &
workload_sim=$!
if [ "$idle_activity" = idle ]; then
    timeout 600 "$work/idle/sim" +vcd="$work/idle.vcd" > "$work/idle.sim.log" 2>&1 || true
    grep -q '^IDLE PASS$' "$work/idle.sim.log" && ! grep -q 'IDLE FAIL' "$work/idle.sim.log" \
        || fail "idle simulation failed, see $work/idle.sim.log"
fi
wait $workload_sim || true
last_line=$(grep -v -e '^- ' -e '^POWER WINDOW ' "$work/workload.sim.log" | tail -n 1)
[ "$last_line" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/workload.sim.log" \
    || fail "workload simulation failed, see $work/workload.sim.log"

# Frame window
# The run prints the window in ns. The cut opens with the value of every
# signal at the window's start and closes on a time stamp of its own, so that
# it spans the frame exactly.
read -r window_start window_end < <(awk '$1 == "POWER" && $2 == "WINDOW" { print $3, $4 }' "$work/workload.sim.log") || true
awk -v start="${window_start:-x}" -v end="${window_end:-x}" \
    'BEGIN { exit !(start ~ /^[0-9.]+$/ && end ~ /^[0-9.]+$/ && end - start > 1000) }' \
    || fail "the workload printed no frame window, see $work/workload.sim.log"
test -s "$work/workload_run.vcd" || fail "the workload wrote no VCD"
awk -v start="$(awk -v ns="$window_start" 'BEGIN { printf "%.0f", ns * 1000 }')" \
    -v end="$(awk -v ns="$window_end" 'BEGIN { printf "%.0f", ns * 1000 }')" '
    !body { print; if ($1 == "$enddefinitions") body = 1; next }
    /^#[0-9]/ {
        time = substr($0, 2) + 0
        if (time > end) exit
        if (!opened && time >= start) {
            print "#" start
            for (id in value) print value[id]
            opened = 1
        }
        if (opened && time > start) print
        next
    }
    opened { print; next }
    /^\$/ { next }
    /^[bBrR]/ { value[$2] = $0; next }
    { value[substr($0, 2)] = $0 }
    END { if (!opened) exit 1; print "#" end }' "$work/workload_run.vcd" > "$work/workload.vcd" \
    || fail "the workload VCD does not reach its frame window"

if [ "$idle_activity" = workload ]; then
    idle_vcd=$work/workload.vcd
    idle_scope=wtu_power_workload/bench/dut
else
    idle_vcd=$work/idle.vcd
    idle_scope=wtu_power_idle/dut
fi

# Power, one session a run
power() {
    local name=$1 vcd=$2 scope=$3 threads=$4
    test -s "$vcd" || fail "$vcd is missing or empty"
    env POWER_NETLIST="$netlist" POWER_SPEF="$spef" POWER_ODB="$odb" POWER_VCD="$vcd" POWER_SCOPE="$scope" \
        POWER_RESULT="$work/$name.result" \
        timeout 1800 openroad -threads $threads -no_init -no_splash -exit scripts/idle_power.tcl \
        > "$work/$name.power.log" 2>&1
}

# The whole workload run, as sign-off's power check averages it, is shown
# beside the frame for reference.
power idle "$idle_vcd" "$idle_scope" 2 &
idle_power=$!
power workload "$work/workload.vcd" wtu_power_workload/bench/dut 1 &
workload_power=$!
power whole "$work/workload_run.vcd" wtu_power_workload/bench/dut 1 &
whole_power=$!
wait $idle_power || fail "idle power session failed, see $work/idle.power.log"
wait $workload_power || fail "workload power session failed, see $work/workload.power.log"
wait $whole_power || fail "whole-run power session failed, see $work/whole.power.log"

# Figures
# Each is checked as it is read, so that a report line the session did not
# write stops the check.
is_number() {
    [[ "$1" =~ ^[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$ ]]
}

declare -A total macro stdcell share annotated pins window
for run in idle workload whole; do
    result=$work/$run.result
    annotated[$run]=$(awk '$1 == "annotated" { print $2 }' "$result")
    pins[$run]=$(awk '$1 == "annotated" { print $3 }' "$result")
    total[$run]=$(awk '$1 == "group" && $2 == "Total" { print $3 }' "$result")
    macro[$run]=$(awk '$1 == "macros" { print $3 }' "$result")
    for value in "${annotated[$run]}" "${pins[$run]}" "${total[$run]}" "${macro[$run]}"; do
        is_number "$value" || fail "unparsed figures in $result"
    done
    stdcell[$run]=$(awk -v total="${total[$run]}" -v macro="${macro[$run]}" 'BEGIN { printf "%.6g", total - macro }')
    share[$run]=$(awk -v done="${annotated[$run]}" -v all="${pins[$run]}" \
        'BEGIN { printf "%.1f", (all > 0) ? 100 * done / all : 0 }')
    awk -v share="${share[$run]}" -v limit=$annotated_min_pct 'BEGIN { exit !(share >= limit) }' \
        || fail "the $run VCD annotates ${share[$run]}% of ${pins[$run]} pins, under $annotated_min_pct%"

    # The register groups must add up to the standard-cell total
    awk -v stdcell="${stdcell[$run]}" '$1 == "register_group" { sum += $NF }
        END { exit !(stdcell > 0 && sum / stdcell > 0.98 && sum / stdcell < 1.02) }' "$result" \
        || fail "the instance rows of $result do not add up to its standard-cell total"
done

# Window of each VCD, from its first to its last time stamp in ps
declare -A vcd_of=([idle]=$idle_vcd [workload]=$work/workload.vcd [whole]=$work/workload_run.vcd)
for run in idle workload whole; do
    vcd=${vcd_of[$run]}
    first=$(grep -m 1 '^#[0-9]' "$vcd" | tr -d '#' || true)
    last=$(tail -c 65536 "$vcd" | grep '^#[0-9]' | tail -n 1 | tr -d '#' || true)
    is_number "$first" && is_number "$last" || fail "no time stamps in $vcd"
    window[$run]=$(awk -v first="$first" -v last="$last" 'BEGIN { printf "%.0f", (last - first) / 1000 }')
done

ratio=$(awk -v idle="${stdcell[idle]}" -v load="${stdcell[workload]}" 'BEGIN { printf "%.1f", 100 * idle / load }')
whole_ratio=$(awk -v idle="${stdcell[idle]}" -v load="${stdcell[whole]}" 'BEGIN { printf "%.1f", 100 * idle / load }')
if awk -v ratio="$ratio" -v limit=$limit_pct 'BEGIN { exit !(ratio <= limit) }'; then
    verdict=PASS
else
    verdict=FAIL
fi

# Report
{
    echo "Idle standard-cell power at the typical corner"
    echo
    echo "netlist      $netlist"
    echo "parasitics   $(awk '$1 == "parasitics" { $1 = ""; print substr($0, 2) }' "$work/workload.result")"
    echo "clocks       $(awk '$1 == "clocks" { $1 = ""; print substr($0, 2) }' "$work/workload.result")"
    echo "idle run     $([ "$idle_activity" = idle ] && echo tests/power/idle_tb.sv || echo "the workload's activity (IDLE_ACTIVITY=workload)")"
    echo "workload run tb/wtu_tb.sv +test=workload, from the first pixel pair to the last write response"
    echo "whole run    the same run from its start, reset and set-up included"
    echo
    printf '%-10s %10s %22s %11s %11s %11s\n' run window_ns annotated_pins total_mW macros_mW cells_mW
    for run in idle workload whole; do
        printf '%-10s %10s %14s %6s%% %11.3f %11.3f %11.3f\n' $run "${window[$run]}" \
            "${annotated[$run]}/${pins[$run]}" "${share[$run]}" \
            "$(awk -v w="${total[$run]}" 'BEGIN { print w * 1e3 }')" \
            "$(awk -v w="${macro[$run]}" 'BEGIN { print w * 1e3 }')" \
            "$(awk -v w="${stdcell[$run]}" 'BEGIN { print w * 1e3 }')"
    done
    echo
    echo "idle / workload standard-cell power: $ratio% (limit $limit_pct%)  $verdict"
    echo "idle / whole workload run, for reference: $whole_ratio%"
    echo
    echo "Root clock gates in the idle run"
    awk '$1 == "gate" && $2 ~ /^u_gate_/ { printf "  %-22s %s\n", $2, ($3 > 0) ? "passes edges" : "closed" }' \
        "$work/idle.result"
    echo
    echo "Clock gates passing edges in the idle run (MHz, enable duty, enable net, first sink)"
    awk '$1 == "gate" && $3 > 0 { printf "  %-22s %8s %7s  %-28s %s\n", $2, $3, $4, $5, $6; open++ }
        $1 == "gate" { all++ }
        END { printf "  %d of %d gates pass edges\n", open, all }' "$work/idle.result"
    echo
    echo "Largest standard-cell groups in the idle run (mW)"
    awk '$1 == "register_group" && shown < 12 { $1 = ""; value = $NF; $NF = "";
        printf "  %-40s %8.3f\n", substr($0, 2), value * 1e3; shown++ }' "$work/idle.result"
    echo
    echo "Run time $(( $(date +%s) - start )) s, logs in $work"
} > "$out"

cat "$out"
[ "$verdict" = PASS ]
