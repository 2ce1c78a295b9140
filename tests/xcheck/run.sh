#!/usr/bin/env bash
# Four-state reset check of copp_top under Icarus Verilog
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

out=build/xcheck
mkdir -p "$out"

# Sources
[ -f design.json ] || fail "design.json not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || fail "kit cell models not found"

# The stand-in clock gate is left out so that the kit's ICG model is used.
sources=$(python3 -c '
import json
files = json.load(open("design.json"))["files"]
files = [f for f in files if not f.endswith("ICGx1_ASAP7_75t_R.sv")]
for model in ("sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"):
    if model not in files:
        files.append(model)
print(" ".join(files))
') || fail "design.json has no file list"

# Compile
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv $sources -l "$cells" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "compile"
fi

# Run
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q '^XCHECK END' "$out/run.log" || fail "run did not reach its end line"
grep -q '^BENCH FAIL' "$out/run.log" && fail "unknown control output or wrong result"
grep -qx 'BENCH PASS' "$out/run.log" || fail "no pass line"
echo "XCHECK PASS"
