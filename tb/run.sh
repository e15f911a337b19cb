#!/bin/sh
# Builds the Frontage-IPF testbench with Verilator and runs each run, or those named in RUNS.
# PLUSARGS goes to every run (for example +seed=3), and POWERUP_SEED starts the flops
# without a reset and the SRAM models from random contents drawn from that seed. Verilator
# draws the stimulus from the same seed unless PLUSARGS holds a +seed. Without POWERUP_SEED
# the resets run starts from the random values of seed 1, because its power-up check cannot
# fail on flops that all start at zero.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=frontage_ipf_tb

# The clock gate wrapper's ICG cell comes from the kit's sequential models, read as a library.
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

verilator --binary --assert --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module "$top" -Mdir "$build/obj" -o "$top" -Itb \
  $files tb/macros/*.v -v "$cells" model/frontage_ipf_model_pkg.sv tb/frontage_ipf_tb.sv tb/gate_checks.sv \
  tb/idle_reasons.sv tb/context_busy.sv tb/internal_checks.sv \
  > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

runs=${RUNS:-"workload latency pacing resets states wrap credits bounds ahb_map streams index contexts"}
plusargs=${PLUSARGS:-}
if [ -n "${POWERUP_SEED:-}" ]; then
  plusargs="$plusargs +verilator+rand+reset+2 +verilator+seed+$POWERUP_SEED"
fi
passed=0
failed=0
for run in $runs; do
  powerup=
  if [ "$run" = resets ] && [ -z "${POWERUP_SEED:-}" ]; then
    powerup="+verilator+rand+reset+2 +verilator+seed+1"
  fi
  log="$build/$run.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/$top" $powerup $plusargs +test="$run" +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # This build binds the context probe, so a workload run that did not measure its busy share has failed.
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log" &&
     ! grep -q "^busy share not measured" "$log"; then
    passed=$((passed + 1))
    printf '%-10s pass  %5.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL  %5.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^busy share' "$log")"
  fi
  grep -e '^FIGURE' -e '^idle' -e '^busy' "$log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
