#!/usr/bin/env bash
# The landing suite. Each step starts as soon as the steps whose output it
# reads have ended, and the summary counts every step.
set -u
cd "$(dirname "$0")/.."
. scripts/formal_regs_ci.sh
rm -rf build/ci
mkdir -p build/ci
threads=${THREADS:-8}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "ok    $name ($((SECONDS - start)) s)" >"build/ci/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" >"build/ci/$name.result"
    return 1
  fi
}

# a signoff run passes here when it ends in PASS, OPEN or PARTIAL
signoff_run() {
  local log
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  local last
  last=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ $last =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# the counter proof on a planted copy in $1/rtl, which must end in FAIL
planted_proof() {
  local dir=$1
  sed "s|rtl/cng_stat_counter.sv|$dir/rtl/cng_stat_counter.sv|" formal/stat_counter.sby >"$dir/stat_counter.sby"
  sby -f -d "$dir/run" "$dir/stat_counter.sby" | tee "$dir/sby.log"
  grep -q 'DONE (FAIL' "$dir/sby.log"
}

# a proof that must fail on a counter that saturates
formal_bad_case() {
  local dir=build/ci/formal_bad
  mkdir -p "$dir/rtl"
  sed 's/value_q <= value_q + 48.d1;/value_q <= \&value_q ? value_q : value_q + 48'"'"'d1;/' rtl/cng_stat_counter.sv >"$dir/rtl/cng_stat_counter.sv"
  ! cmp -s rtl/cng_stat_counter.sv "$dir/rtl/cng_stat_counter.sv" || { echo "the bad case was not planted"; return 1; }
  planted_proof "$dir"
}

# Mutant 14 of the top's draw survives the bench, because no simulation
# reaches bit 39 of u_port4.u_regs.u_notify_count. Here that bit of the next
# value is stuck at 0.
formal_stuck_bit_case() {
  local dir=build/ci/formal_stuck_bit
  mkdir -p "$dir/rtl"
  sed -e 's/end else if (count) begin/end else begin/' \
      -e 's/value_q <= value_q + 48.d1;/value_q <= (count ? value_q + 48'"'"'d1 : value_q) \& ~(48'"'"'d1 << 39);/' \
      rtl/cng_stat_counter.sv >"$dir/rtl/cng_stat_counter.sv"
  [ "$(diff rtl/cng_stat_counter.sv "$dir/rtl/cng_stat_counter.sv" | grep -c '^>')" -eq 2 ] || { echo "the bad case was not planted"; return 1; }
  planted_proof "$dir"
}

# The top's mutant draw is the longest step, so it gets the suite's thread
# count and the partition's draw runs beside it.
function_group() {
  step lock signoff lock &
  step port_function signoff_run signoff/cng_port.toml --only lock,design,bench,coverage,mutants --out build/ci/port_function -j 4 &
  step top_function signoff_run signoff/cng_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j "$threads" &
  wait
}

# Two make runs never overlap on the partition's stages, because each one
# rewrites the stamps of every stage up to its target.
port_flow() {
  step port_flow_ci make flow-ci THREADS=4
  step port_early signoff_run signoff/cng_port.toml --early build/cng_port/gplace.odb --out build/ci/port_early -j 2 &
  step outline_pins_bad_cases make outline-pins-test THREADS=2 &
  step port_place make cng_port-place THREADS=4
  {
    step floorplan_check make floorplan-check THREADS=4
    step floorplan_check_bad_case make floorplan-check-test THREADS=4
    step port_flow_ci_bad_cases make flow-ci-test THREADS=4
    step meco_cases make meco-test THREADS=4
  } &
  step port_placed_netlist placed_netlist
  step port_scan_flush make scan-flush-cng_port PORT_NETLIST=build/ci/cng_port.placed.v &
  step port_scan_flush_bad_case make scan-flush-test PORT_NETLIST=build/ci/cng_port.placed.v &
  wait
}

top_flow() {
  step top_synth make cng_top-synth THREADS=4
  step top_early signoff_run signoff/cng_top.toml --early build/cng_top/synth.v --out build/ci/top_early -j 2
}

flow_group() {
  port_flow &
  top_flow &
  wait
}

# the placed partition's netlist, scan chains stitched, for the shift simulation
placed_netlist() {
  echo "read_db build/cng_port/placed.odb; write_verilog build/ci/cng_port.placed.v" >build/ci/placed_netlist.tcl
  openroad -no_init -exit build/ci/placed_netlist.tcl
}

formal_group() {
  step formal make formal
  step formal_bad_case formal_bad_case
  step formal_stuck_bit_case formal_stuck_bit_case
  step formal_regs make formal-regs
  step formal_regs_bad_case formal_regs_bad_case
  step eco_lookup_cases make eco-lookup-test
  step four_state make four-state
  step four_state_bad_cases make four-state-test
  step kit_update make kit-update
  step kit_update_bad_cases make kit-update-test
}

function_group &
flow_group &
formal_group &
wait

cat build/ci/*.result
passed=$(grep -c '^ok' build/ci/*.result | awk -F: '{s += $2} END {print s}')
failed=$(grep -c '^FAIL' build/ci/*.result | awk -F: '{s += $2} END {print s}')
for result in build/ci/*.result; do
  if grep -q '^FAIL' "$result"; then
    name=$(basename "$result" .result)
    echo "--- last lines of build/ci/$name.log"
    tail -n 20 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
