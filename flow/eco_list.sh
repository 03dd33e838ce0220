#!/usr/bin/env bash
# Run flow/eco_list.tcl for each mode and corner, side by side, and join the lists
# Usage: eco_list.sh OUT DB SPEF FUNC_SDC SHIFT_SDC CPUS
set -uo pipefail
out=$1
db=$2
spef=$3
func_sdc=$4
shift_sdc=$5
cpus=$6
here=$(cd "$(dirname "$0")" && pwd)
parts=$(dirname "$out")/eco_list
rm -rf "$parts"
mkdir -p "$parts"

pids=()
names=()
for mode in func shift; do
  sdc=$func_sdc
  if [ "$mode" = shift ]; then
    sdc=$shift_sdc
  fi
  for corner in SS TT FF; do
    DB=$db SPEF=$spef SDC=$sdc CORNER=$corner MODE=$mode OUT=$parts/${mode}_$corner.tsv \
      taskset -c "$cpus" openroad -threads 1 -no_init -no_splash -exit "$here/eco_list.tcl" \
      > "$parts/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    names+=("${mode}_$corner")
  done
done

# Every session must end well and write its list
status=0
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "eco_list: ${names[$index]} failed, see $parts/${names[$index]}.log" >&2
    tail -n 5 "$parts/${names[$index]}.log" >&2
    status=1
  elif [ "$(tail -n 1 "$parts/${names[$index]}.tsv" | cut -f1)" != end ]; then
    echo "eco_list: ${names[$index]} left its list unfinished" >&2
    status=1
  fi
  grep '^eco_list:' "$parts/${names[$index]}.log"
done
if [ "$status" -ne 0 ]; then
  exit 1
fi
cat "$parts"/*.tsv > "$out.tmp"
mv "$out.tmp" "$out"
echo "eco_list: $(wc -l < "$out") lines in $out"
