#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 LAYOUT WORK" >&2
  echo "  LAYOUT is a routed layout that passes the idle power run; WORK is a scratch folder" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd -P)
layout=$1
work=$2
passed=0
failed=0

# Each run must stop with exit 1 and the message given.
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$work/$name.log
  mkdir -p "$work"
  "$root/scripts/idle_power.sh" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "idle power: FAIL .*$message" "$log"; then
    echo "PASS  $name: $(grep -m1 'idle power: FAIL' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, no failure on \"$message\", see $log"
    failed=$((failed + 1))
  fi
}

# NO PARASITICS
mkdir -p "$work/netlist_only"
ln -sf "$(cd "$layout" && pwd -P)/final.v" "$work/netlist_only/final.v"
expect_failure no_spef "missing input .*final.spef" "$work/netlist_only" "$work/no_spef"

# PERIOD OFF THE PICOSECOND GRID
expect_failure odd_period "the simulation did not reach" --period 0.9985 "$layout" "$work/odd_period"

# VCD UNDER ANOTHER SCOPE
# Only the clock network keeps an activity, so the share falls far under the limit.
expect_failure wrong_scope "are annotated" --scope idle_tb/missing "$layout" "$work/wrong_scope"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
