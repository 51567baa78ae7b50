#!/usr/bin/env bash
# Landing checks: lock, RTL bench, mutants and coverage, partition flow through
# placement, early sign-off of both levels, floorplan and model tests.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
    return 1
  fi
}

# A signoff run passes here when its verdict is PARTIAL or OPEN, never FAIL or ERROR.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)"' _ "$@"
}

# A step whose input was not built fails without running.
not_run() {
  local name=$1
  echo "FAIL  $name (not run, since $2 failed)"
  return 1
}

# tools
for tool in signoff verilator yosys openroad iverilog python3; do
  command -v "$tool" > /dev/null || { echo "FAIL  missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# lanes
# Each lane runs in the background on a fixed number of threads, 15 in all,
# and writes its verdicts to a file of its own. The top's bench, coverage and
# mutants are separate signoff runs, since each builds the bench, and within
# one run a build holds four threads and a third build waits for one of the
# first two to end.
declare -A lane_pids lane_steps
lane() {
  local name=$1 steps=$2
  shift 2
  "$@" > "$out/$name.lane" 2>&1 &
  lane_pids[$name]=$!
  lane_steps[$name]=$steps
}

TOP_VIEWS=build/sulmona_pfc/abstract

# The mutants take longest: their build, then about fifty mutants, with
# proofs for the survivors and for those that may be equivalent.
mutants_lane() {
  signoff_step mutants_top run signoff/sulmona_pfc.toml -D port_views=$TOP_VIEWS --only mutants -j 8 \
    --out "$out/sulmona_pfc.mutants"
}

# The partition's global placement sets this lane's length, and the other
# lanes but the mutants end within six minutes, so it gets four threads. Once
# it is placed, its early run takes one of them beside legalization.
flow_lane() {
  if ! step flow_port make --no-print-directory NUM_CORES=4 pfc_port-5_gpl; then
    not_run place_port flow_port
    not_run floorplan flow_port
    not_run early_port flow_port
    return 1
  fi
  signoff_step early_port run signoff/pfc_port.toml --early build/pfc_port/5_gpl.odb -j 1 \
    --out "$out/pfc_port.early" > "$out/early_port.lane" 2>&1 &
  local early=$!
  if step place_port make --no-print-directory NUM_CORES=3 pfc_port-7_dpl; then
    step floorplan python3 tests/check_floorplan.py
  else
    not_run floorplan place_port
  fi
  wait "$early"
  cat "$out/early_port.lane"
}

top_lane() {
  signoff_step bench_top run signoff/sulmona_pfc.toml -D port_views=$TOP_VIEWS --only lock,design,bench -j 1 \
    --out "$out/sulmona_pfc"
  if step synth_top make --no-print-directory TOP_THREADS=1 TOP_PORT_VIEWS=provisional sulmona_pfc-synth; then
    signoff_step early_top run signoff/sulmona_pfc.toml -D port_views=$TOP_VIEWS --early build/sulmona_pfc/1_synth.v \
      -j 1 --out "$out/sulmona_pfc.early"
  else
    not_run early_top synth_top
  fi
}

# The technology set-up comes first, since both flows read it.
{
  step lock signoff lock
  step model python3 -m pytest -q model/tests
  step tech make --no-print-directory tech
} | tee "$out/start.lane"

lane mutants "mutants_top" mutants_lane
lane flow "flow_port place_port floorplan early_port" flow_lane
lane coverage "coverage_top" signoff_step coverage_top run signoff/sulmona_pfc.toml -D port_views=$TOP_VIEWS \
  --only coverage -j 1 --out "$out/sulmona_pfc.coverage"
lane top "bench_top synth_top early_top" top_lane
lane port "bench_port" signoff_step bench_port run signoff/pfc_port.toml --only lock,design,bench -j 1 \
  --out "$out/pfc_port"

# tally
# A step that printed no verdict counts as failed.
passed=0
failed=0
failures=()
count() {
  local file=$1
  shift
  for name in "$@"; do
    if grep -q "^PASS  $name " "$file"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

count "$out/start.lane" lock model tech
for name in mutants flow coverage top port; do
  wait "${lane_pids[$name]}"
  cat "$out/$name.lane"
  count "$out/$name.lane" ${lane_steps[$name]}
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
