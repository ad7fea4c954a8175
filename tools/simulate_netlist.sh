#!/usr/bin/env bash
# A netlist with the kit's cell models: zero delays, from X.
set -euo pipefail
list=$1
top=$2
exec poppy sim -f "$list" --top "$top" -nospecify +notimingchecks --threads 4
