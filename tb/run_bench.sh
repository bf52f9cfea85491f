#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run some or all of its runs.
# usage: tb/run_bench.sh [--seed N] [--random-start] [--build DIR] [test ...]
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/tb
seed=1
plusargs=()
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --random-start) plusargs+=(+verilator+rand+reset+2 "+verilator+seed+$((seed * 7 + 1))"); shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
tests=("$@")
mkdir -p "$build"
if [[ ${#tests[@]} -eq 0 ]]; then
  tests=(workload core_reset ring_reset reset_sweep cleared idle_windows credits profile_rewrite marking ring registers)
fi

# The kit's clock gate model relies on a UDP and on the specify block to drive
# its delayed inputs, which Verilator ignores, so a run-time copy replaces both.
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" \
  | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
        -e '/specify/,/endspecify/d' \
        -e 's/^\taltos_latch (int_fwire_IQ, notifier, int_fwire_clk, int_fwire_test);/\treg latch_q;\n\talways @(int_fwire_clk or int_fwire_test) if (int_fwire_clk) latch_q = int_fwire_test;\n\tassign int_fwire_IQ = latch_q;/' \
        -e 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/' \
  > "$build/ICGx1_ASAP7_75t_L.v"
grep -q 'latch_q = int_fwire_test' "$build/ICGx1_ASAP7_75t_L.v"
grep -q 'wire delayed_CLK = CLK' "$build/ICGx1_ASAP7_75t_L.v"

if [[ -f design.json ]]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
else
  rtl=(rtl/cng_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/cng_pkg.sv ]] || rtl+=("$file")
  done
  bench=(model/fakeregfile_128x64.sv tb/cng_model_pkg.sv tb/cng_stimulus_pkg.sv tb/cng_tb.sv)
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  --top-module cng_tb -j 3 --Mdir "$build/obj" -o cng_tb \
  "$build/ICGx1_ASAP7_75t_L.v" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

status=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  "$build/obj/cng_tb" "+test=$test" "+seed=$seed" "${plusargs[@]}" +period_ns=0.941176 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-16s %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
  grep -E '^FIGURE' "$log" || true
  [[ $verdict == "BENCH PASS" ]] || status=1
done
exit $status
