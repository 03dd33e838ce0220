#!/usr/bin/env bash
# Cell ECO runner
set -uo pipefail

unreachable=$FLOW_BUILD/eco_unreachable.txt
export ECO_UNREACHABLE=$unreachable
: > "$unreachable"

# Route again while the router names new pins without access points
# DRT-1231 stops the router on the first such pin, so each attempt opens the
# nets of every pin that the earlier attempts named.
for attempt in 1 2 3 4; do
  log=$FLOW_BUILD/logs/eco_route_attempt_$attempt.log
  echo "eco_route: attempt $attempt, log in $log"
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    exit 0
  fi

  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_route: attempt $attempt failed for another reason" >&2
    exit "$status"
  fi
  new=0
  for pin in $pins; do
    if ! grep -qxF "$pin" "$unreachable"; then
      echo "$pin" >> "$unreachable"
      new=1
    fi
  done
  if [ "$new" -eq 0 ]; then
    echo "eco_route: the router named no new pin" >&2
    exit "$status"
  fi
  echo "eco_route: $(wc -l < "$unreachable") unreachable pins, routing again"
done
echo "eco_route: still failing after $attempt attempts" >&2
exit 1
