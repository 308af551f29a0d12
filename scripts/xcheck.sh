#!/usr/bin/env bash
# Four-state reset check in Icarus: every control output known after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/xcheck}
bench=${BENCH:-tests/xcheck/wtu_xcheck_tb.v}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
design=${DESIGN:-design.json}
test -f "$design" || { echo "XCHECK FAIL: $design missing"; exit 1; }

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
test -n "$rtl" || { echo "XCHECK FAIL: no RTL files in $design"; exit 1; }

# Macro and clock-gate cell models for simulation only
models="rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v rtl/models/ICGx1_ASAP7_75t_R.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s wtu_xcheck_tb $bench $rtl $models > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "XCHECK FAIL: compile"
    exit 1
}
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log" || { echo "XCHECK FAIL: no pass line"; exit 1; }
! grep -q "XCHECK FAIL" "$out/run.log"
