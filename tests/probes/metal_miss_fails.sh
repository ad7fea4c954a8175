#!/usr/bin/env bash
set -uo pipefail

# The metal-only stage, given an edit list that detours release 2.2's worst
# setup path through a far island, must stop on the setup miss.
root=$(cd "$(dirname "$0")/../.." && pwd -P)
edits=$root/tests/cases/metal/timing_miss.edits
log=${1:-$root/build/vfe_1ghz_spare/metal/timing_miss.log}
mkdir -p "$(dirname "$log")"
make -C "$root" --no-print-directory spare-metal METAL_EDITS="$edits" > "$log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "the change leaves setup at -" "$log"; then
  echo "PASS  timing_miss: $(grep -m1 -o 'the change leaves setup at [^"]*' "$log")"
  exit 0
fi
echo "FAIL  timing_miss: exit $status, no stop on a setup miss, see $log"
exit 1
