#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the cores from CPUS, else every core that this shell may use
cpus=${CPUS:-$(taskset -pc $$ | sed 's/.*: //')}
cores=$(taskset -c "$cpus" nproc) || { echo "ci: cannot use cores $cpus"; exit 1; }
export CPUS=$cpus
echo "ci: cores $cpus ($cores)"

# Leave one core to the flow's single-threaded synthesis
function_jobs=$(( cores > 1 ? cores - 1 : 1 ))

passed=0
failed=0
failures=()
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir" build/signoff

# Count the result of a step
record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $seconds s"
  fi
}

# Run one step in the foreground
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  local status=$?
  record "$name" $status $((SECONDS - start))
  return $status
}

# Start one step in the background
# Its output goes to a log of its own, which is shown when the step is
# collected, so that the logs of steps that overlap are not mixed.
declare -A pids
start() {
  local name=$1
  shift
  echo "=== $name: started at $SECONDS s: $*"
  (
    begin=$SECONDS
    "$@" > "$log_dir/$name.log" 2>&1
    echo "$? $((SECONDS - begin)) $SECONDS" > "$log_dir/$name.status"
  ) &
  pids[$name]=$!
}

# Wait for a background step, show its log and count it
collect() {
  local name=$1
  local status=1
  local seconds=0
  local ended=$SECONDS
  wait "${pids[$name]}"
  echo "=== $name: log"
  cat "$log_dir/$name.log"
  if [ -f "$log_dir/$name.status" ]; then
    read -r status seconds ended < "$log_dir/$name.status"
    echo "=== $name: ended at $ended s"
  else
    echo "$name: ended without a status"
  fi
  record "$name" "$status" "$seconds"
}

# Require a verdict line from signoff
signoff_step() {
  local out=$1
  shift
  taskset -c "$cpus" signoff run signoff/plainsong_hdm.toml "$@" --out "$out" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.txt" && [ "$status" -eq 0 ]
}

# Fail a step that cannot run
not_run() {
  echo "$1: not run, because $2"
  return 1
}

# Run the function checks and the simulations beside the flow
# None of them reads the flow's files, and the mutant run is the longest.
start function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants -j "$function_jobs"
start four_state taskset -c "$cpus" bash tests/four_state/run.sh
start unit taskset -c "$cpus" bash tests/unit/run.sh

# Place without the slew and setup repairs
# CI places with flow/detail_place_ci.tcl, which is detail_place.tcl with
# repair_design and repair_timing left out, into a database of its own. The
# early sign-off and the floorplan check judge constraints, taps, macros,
# pins, rows, keep-outs, layers and scan chains, and gave the same items on
# the databases with and without the repairs. Without them detailed
# placement takes half a minute instead of sixteen. Placed slack, slew and
# capacitance are therefore judged by make place alone, and CI writes no
# timing report.
placed=0
step place make --no-print-directory place_ci || placed=1

# Judge the placed database
# The early sign-off, the floorplan check and its fault case read only the
# placed database and the committed files, so they run side by side. After a
# failed placement they fail without running, because an older database may
# still be in place.
if [ $placed -eq 0 ]; then
  start early signoff_step build/signoff/ci-early --early build/flow/detail_place_ci.odb -j "$cores"
  start floorplan make --no-print-directory check_ci
  start floorplan_fault make --no-print-directory check_ci_fault
else
  for name in early floorplan floorplan_fault; do
    start $name not_run $name "placement failed"
  done
fi

for name in four_state unit function early floorplan floorplan_fault; do
  collect "$name"
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
