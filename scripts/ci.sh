#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Require a verdict line from signoff
signoff_step() {
  local out=$1
  shift
  signoff run signoff/plainsong_hdm.toml "$@" --out "$out" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.txt" && [ "$status" -eq 0 ]
}

mkdir -p build/signoff

# Run the function checks beside the flow
# The mutant run and placement each take about half an hour, and neither
# reads the other's files, so the function checks run in the background and
# their log is shown once they end.
(
  signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
) > build/signoff/ci-function.log 2>&1 &
function_pid=$!
step four_state bash tests/four_state/run.sh
step unit bash tests/unit/run.sh
step place make --no-print-directory place
wait_function() {
  local status=0
  wait "$function_pid" || status=1
  cat build/signoff/ci-function.log
  return $status
}
step function wait_function
step early signoff_step build/signoff/ci-early --early build/flow/detail_place.odb
step floorplan make --no-print-directory check

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
