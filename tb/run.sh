#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
period=1.176
runs=(
  "+test=workload"
  "+test=latency"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=errors"
  "+test=stream"
  "+test=disable"
  "+test=refill"
  "+test=displace"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=both_resets"
)

# BUILD
cd "$root"
mkdir -p "$build"
mapfile -t rtl < <(grep -v '^[[:space:]]*$' rtl/files.f)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module vfe_tb -Itb -Irtl --Mdir "$build/obj" -o bench \
  "${rtl[@]}" tb/models/*.v tb/vfe_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -j 4 -f Vvfe_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1 >> "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# RUNS
# Arguments pick runs by name, for example "test=latency"; without them every run is made.
selected=()
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$plusargs")
  fi
done

for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  # shellcheck disable=SC2086
  "$build/obj/bench" $plusargs "+period_ns=$period" > "$build/run.$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
done
wait || true

failed=0
for plusargs in "${selected[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$build/run.$name.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  figures=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ' ')
  printf '%-28s %-8s %6s s  %s\n' "$name" "${verdict:-NONE}" "${seconds:-?}" "$figures"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
