#!/usr/bin/env bash
# Landing checks: lock, RTL bench, mutants and coverage, partition flow through
# placement, early sign-off of both levels, floorplan and model tests.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A signoff run passes here when its verdict is PARTIAL or OPEN, never FAIL or ERROR.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)"' _ "$@"
}

# tools
for tool in signoff verilator yosys openroad iverilog python3; do
  command -v "$tool" > /dev/null || { echo "FAIL  missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# A step run in the background writes its verdict to a file of its own,
# which collect counts once the step has ended.
background() {
  local name=$1
  shift
  "$@" > "$out/$name.step" 2>&1 &
  pids[$name]=$!
}

collect() {
  local name=$1
  wait "${pids[$name]}"
  cat "$out/$name.step"
  if grep -q "^PASS  $name" "$out/$name.step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}
declare -A pids

# background: the partition flow through legalization (the floorplan check reads it) and the top's synthesis,
# on partition views from the partition's RTL and pin plan, and the partition's bench beside the top's.
# Threads: 5 for the flow, 7 for the top's bench, mutants and coverage, 3 for the partition's bench.
make --no-print-directory NUM_CORES=5 TOP_PORT_VIEWS=provisional pfc_port-7_dpl sulmona_pfc-synth > "$out/flow.log" 2>&1 &
flow_pid=$!

step lock signoff lock
step model python3 -m pytest -q model/tests
background bench_port signoff_step bench_port run signoff/pfc_port.toml --only lock,design,bench -j 3 --out "$out/pfc_port"
signoff_step bench_top run signoff/sulmona_pfc.toml -D port_views=build/sulmona_pfc/abstract --only lock,design,bench,mutants,coverage -j 7 --out "$out/sulmona_pfc"
collect bench_port

step flow wait "$flow_pid"
signoff_step early_port run signoff/pfc_port.toml --early build/pfc_port/5_gpl.odb --out "$out/pfc_port.early"
signoff_step early_top run signoff/sulmona_pfc.toml -D port_views=build/sulmona_pfc/abstract --early build/sulmona_pfc/1_synth.v --out "$out/sulmona_pfc.early"
step floorplan python3 tests/check_floorplan.py

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
