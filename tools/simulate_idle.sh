#!/usr/bin/env bash
# A netlist with the kit's cell models: zero delays, from X, the bench's plusargs passed on.
set -euo pipefail
if [ "${1:-}" = --version ]; then
  exec poppy --version
fi
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify +notimingchecks --threads "${SIMULATION_THREADS:-4}" "$@"
