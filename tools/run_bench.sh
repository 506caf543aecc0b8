#!/usr/bin/env bash
# Build the testbench and run every run of a design file in Verilator, Poppy or both:
# tools/run_bench.sh [verilator|poppy|all] [name-filter]
# Settings from the environment: BENCH_DESIGN (the design file) and BENCH_CONFIG (the sign-off configuration that
# gives its SRAM models), BENCH_BUILD, BENCH_JOBS, BENCH_STEP (all, build or run), BENCH_TB_FILES (more files of the
# design's bench folder) and BENCH_PLUSARGS (added to every run).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
simulators=${1:-all}
filter=${2:-}
design=${BENCH_DESIGN:-design.json}
config=${BENCH_CONFIG:-signoff/dsc.toml}
build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-8}
step=${BENCH_STEP:-all}
read -r -a tb_files <<< "${BENCH_TB_FILES:-}"
read -r -a extra_plusargs <<< "${BENCH_PLUSARGS:-}"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build"

# Runs and the first clock's period, as sign-off takes them
runs_text=$(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
mapfile -t runs <<< "$runs_text"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# RTL and SRAM models, the kit's clock-gate cell, then the bench
tb_options=()
for name in "${tb_files[@]}"; do
  tb_options+=(--tb "$name")
done
python3 tools/sim_files.py --rtl --models "$design" "$config" > "$build/files.f"
echo "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$build/files.f"
python3 tools/sim_files.py --bench "${tb_options[@]}" "$design" "$config" >> "$build/files.f"

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

summary=()
failed=0

record() {
  local simulator=$1 name=$2 seconds=$3 log=$4
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ $verdict != "BENCH PASS" ]] || grep -qE '^BENCH FAIL|^%Error|^ERROR|Assertion failed' "$log"; then
    failed=1
  fi
  summary+=("$(printf '%-10s %-24s %7.2f s  %s' "$simulator" "$name" "$seconds" "${verdict:-no verdict}")")
}

if [[ $simulators == all || $simulators == verilator ]] && [[ $step != run ]]; then
  echo "building with verilator"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dsc_tb \
    -Mdir "$build/verilator" -j "$jobs" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 \
    || { tail -20 "$build/verilator_build.log"; exit 1; }
fi
[[ $step == build ]] && exit 0

if [[ $simulators == all || $simulators == verilator ]]; then
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    [[ -n $filter && $name != *$filter* ]] && continue
    log="$build/verilator_${name//[=,]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/verilator/Vdsc_tb" $plusargs "${extra_plusargs[@]}" +period_ns=$period > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    record verilator "$name" "$seconds" "$log"
    grep -E '^FIGURE' "$log" | sed "s/^/  $name: /" || true
  done
fi

if [[ $simulators == all || $simulators == poppy ]]; then
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    [[ -n $filter && $name != *$filter* ]] && continue
    log="$build/poppy_${name//[=,]/_}.log"
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    poppy sim -f "$build/files.f" --top dsc_tb --seed "${seed:-1}" $plusargs "${extra_plusargs[@]}" +period_ns=$period \
      > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    record poppy "$name" "$seconds" "$log"
  done
fi

if [[ ${#summary[@]} -eq 0 ]]; then
  echo "no run of $design matches '$filter'"
  exit 1
fi
printf '%s\n' "${summary[@]}"
exit $failed
