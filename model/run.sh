#!/usr/bin/env bash
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
model_dir=${MODEL_DIR:-$root/model}
build=$root/build/model
time_limit=300
mkdir -p "$build"

# Install Rumur when it is missing
if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found, installing the Debian package"
  apt-get update -q >/dev/null && apt-get install -y -q rumur >/dev/null
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL: rumur could not be installed"
  exit 1
fi
echo "using $(rumur --version 2>&1 | head -n 1)"

# Each entry is name|model|threads|expected outcome|constant settings.
# An expected outcome other than pass is a pattern that the error must match.
configs=(
  "messages-fixed|messages|4|pass|"
  "messages-fixed-three-lines|messages|4|pass|LINES=3"
  "messages-fixed-two-ways|messages|4|pass|LINES=3 WAYS=2"
  "messages-fixed-four-requests|messages|4|pass|REQUESTS=4"
  "messages-dr1|messages|1|deadlock|FIX_DR1=false"
  "messages-dr2|messages|1|deadlock|FIX_DR2=false"
  "messages-dr3|messages|1|BIConflictAck overtakes a completion|FIX_DR3=false"
  "messages-u9|messages|1|BIConflictAck overtakes a completion|FIX_U9=false LINES=3"
  "messages-u10|messages|1|deadlock|FIX_U10=false"
  "pipeline-fixed|pipeline|4|pass|"
  "pipeline-fixed-depth-two|pipeline|4|pass|MT_DEPTH=2 BI_CAP=1"
  "pipeline-fixed-three-lines|pipeline|4|pass|LINES=3"
  "pipeline-fixed-three-lines-cap-one|pipeline|4|pass|LINES=3 BI_CAP=1"
  "pipeline-fixed-four-requests|pipeline|4|pass|REQUESTS=4"
  "pipeline-fixed-two-versions|pipeline|4|pass|VERSIONS=2"
  "pipeline-dr3|pipeline|1|BIConflictAck overtakes a completion|FIX_DR3=false"
  "pipeline-dr4-storage|pipeline|1|no credited message is lost|FIX_DR4_STORAGE=false"
  "pipeline-dr4-pass|pipeline|1|deadlock|FIX_DR4_PASS=false MT_DEPTH=2 BI_CAP=1"
  "pipeline-u1|pipeline|1|deadlock|FIX_U1=false LINES=3 BI_CAP=1"
  "pipeline-u6|pipeline|1|request issued to a line under BISnp|FIX_U6=false"
  "pipeline-u10|pipeline|1|deadlock|FIX_U10=false"
  # BIConflict needs a Req credit that the host may not have, so this deadlocks
  # with every fix selected until the specification settles it.
  "pipeline-open-credit|pipeline|1|deadlock|MT_DEPTH=2 BI_CAP=1 REQUESTS=4"
  "pipeline-open-credit-kept|pipeline|4|pass|MT_DEPTH=2 BI_CAP=1 REQUESTS=4 HOST_KEEPS_CONFLICT_CREDIT=true"
)

# Pick configurations named on the command line
selected=()
for entry in "${configs[@]}"; do
  name=${entry%%|*}
  if [ $# -eq 0 ]; then
    selected+=("$entry")
  else
    for want in "$@"; do
      [ "$want" = "$name" ] && selected+=("$entry")
    done
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "FAIL: no configuration matches: $*"
  exit 1
fi

passed=0
failed=0
total=${#selected[@]}
index=0
for entry in "${selected[@]}"; do
  IFS='|' read -r name model threads expected settings <<<"$entry"
  index=$((index + 1))
  source_file=$model_dir/$model.m
  deck=$build/$name.m
  log=$build/$name.log
  echo "[$index/$total] $name ($model.m, threads $threads${settings:+, $settings})"

  # Write the configured copy
  cp "$source_file" "$deck" || { echo "  FAIL: cannot read $source_file"; failed=$((failed + 1)); continue; }
  setting_error=0
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key : .*;" "$deck"; then
      echo "  FAIL: constant $key not found in $model.m"
      setting_error=1
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$deck"
  done
  if [ $setting_error -ne 0 ]; then
    failed=$((failed + 1))
    continue
  fi

  # Generate and compile the checker.
  # The clock edge stays enabled in a stuck pipeline, so only stuttering shows it.
  deadlock_mode=stuck
  [ "$model" = pipeline ] && deadlock_mode=stuttering
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock_mode" \
       --output "$build/$name.c" "$deck" >"$build/$name.rumur.log" 2>&1; then
    echo "  FAIL: rumur rejected the model, see $build/$name.rumur.log"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" >"$build/$name.cc.log" 2>&1; then
    echo "  FAIL: the checker does not compile, see $build/$name.cc.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the checker under the time limit
  start=$(date +%s%N)
  timeout "$time_limit" "$build/$name" >"$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$((tenths / 10)).$((tenths % 10))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

  if [ $status -eq 124 ]; then
    outcome="time-out after ${time_limit} s"
  elif grep -q "No error found" "$log" && [ $status -eq 0 ]; then
    outcome=pass
  elif grep -q "error(s) found" "$log"; then
    outcome=$(grep -A 2 -E "error trace for the error|liveness property .* violated" "$log" \
              | grep -v -e "error trace for" -e '^--' -e '^[[:space:]]*$' | head -n 1 | sed 's/^[[:space:]]*//')
    [ -z "$outcome" ] && outcome=$(grep -m 1 -E 'liveness property|cover ".*" not hit' "$log" | sed 's/^[[:space:]]*//')
  else
    outcome="unreadable output (exit $status)"
  fi

  if { [ "$expected" = pass ] && [ "$outcome" = pass ]; } \
     || { [ "$expected" != pass ] && [ "$outcome" != pass ] && echo "$outcome" | grep -q -- "$expected"; }; then
    passed=$((passed + 1))
    echo "  ok: $outcome ($states, $seconds s)"
    [ "$expected" != pass ] && echo "  trace: $log"
  else
    failed=$((failed + 1))
    echo "  FAIL: expected $expected, got $outcome ($states, $seconds s)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
