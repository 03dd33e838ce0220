#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

name=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

# Hash the content of the inputs and the command line. Dates are not used,
# so a file restored from an older copy still redoes the stage. The
# checkout's own path is taken out of the command line, so a build folder
# moved to another checkout of the same commit keeps its stages.
root=$(cd "$(dirname "$0")/.." && pwd)
command_line="${command[*]}"
command_line="${command_line//"$root"/<root>}"
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
hash=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; echo "$command_line"; } | sha256sum | cut -d' ' -f1)

# skip an unchanged stage
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
  echo "$name: inputs unchanged, keeping $(basename "$output")"
  exit 0
fi

# run with a log
log_dir=${FLOW_BUILD:-$(dirname "$output")}/logs
mkdir -p "$log_dir"
log="$log_dir/$name.log"
rm -f "$output.hash"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "${command[@]}" > "$log" 2>&1; then
  echo "$name: FAILED after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: FAILED, $output was not written" >&2
  exit 1
fi
echo "$hash" > "$output.hash"
echo "$name: done in $(( $(date +%s) - start )) s"
