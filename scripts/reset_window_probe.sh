#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 SOURCE BUILD PERIOD [RUN...]" >&2
  echo "  SOURCE holds rtl/, tb/ and design.json; BUILD lies outside it; PERIOD is the core_clk period in ns;" >&2
  echo "  RUN is a test of design.json's bench runs (default core_reset reg_reset both_resets)" >&2
  exit 2
}

[ $# -ge 3 ] || usage
root=$(cd "$(dirname "$0")/.." && pwd -P)
source_dir=$(cd "$1" && pwd -P)
build=$2
period=$3
shift 3
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(core_reset reg_reset both_resets)
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage

for item in rtl/files.f tb/vfe_tb.sv design.json; do
  [ -e "$source_dir/$item" ] || { echo "no $item in $source_dir" >&2; exit 2; }
done

path=$build
rest=
while [ ! -d "$path" ]; do
  rest=/$(basename "$path")$rest
  path=$(dirname "$path")
done
build=$(cd "$path" && pwd -P)$rest
case "$build/" in
  "$source_dir"/*) echo "the build folder $build lies inside $source_dir" >&2; exit 2 ;;
esac
mkdir -p "$build"

# RUNS OF DESIGN.JSON
# Every bench run of design.json whose test is named is made, with its own plusargs.
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$source_dir/design.json")
runs=()
for test in "${tests[@]}"; do
  found=0
  for plusargs in "${listed[@]}"; do
    if [[ " $plusargs " == *" +test=$test "* ]]; then
      runs+=("$plusargs")
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "design.json has no bench run +test=$test" >&2; exit 2; }
done

# BUILD
cd "$source_dir"
mapfile -t rtl < <(grep -v '^[[:space:]]*$' rtl/files.f)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module reset_window_tb -Itb -Irtl --Mdir "$build/obj" -o probe \
  "${rtl[@]}" tb/models/*.v tb/vfe_tb.sv "$root/tests/probes/reset_window_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -j 4 -f Vreset_window_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1 >> "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# RUN
logs=$build/logs
rm -rf "$logs"
mkdir -p "$logs"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  # shellcheck disable=SC2086
  "$build/obj/probe" $plusargs "+period_ns=$period" > "$logs/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
done
wait || true

# REPORT
# A run counts only when the bench passed it and the monitor printed its totals, since a run
# that stopped early has not made all its resets.
r5_total=0
reg_total=0
broken=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$logs/$name.log
  grep '^RESET ' "$log" | sed "s/^/$name /" || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  core_line=$(sed -n 's/^PROBE core_rst_n: //p' "$log")
  reg_line=$(sed -n 's/^PROBE reg_rst_n: //p' "$log")
  clocks=$(sed -n 's/^PROBE clocks: //p' "$log")
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$core_line" ] || [ -z "$reg_line" ]; then
    broken=$((broken + 1))
    echo "$name: ${verdict:-no verdict}; $(grep -m1 -E '^BENCH (ERROR|FAIL)|%Error|Assertion failed' "$log" || tail -1 "$log")"
    continue
  fi
  r5=$(echo "$core_line" | sed -n 's/.* \([0-9]*\) in the R5 window.*/\1/p')
  reg=$(echo "$reg_line" | sed -n 's/.* \([0-9]*\) in the reg window.*/\1/p')
  r5_total=$((r5_total + r5))
  reg_total=$((reg_total + reg))
  echo "$name: $verdict; core_rst_n $core_line; reg_rst_n $reg_line; $clocks"
done

echo "total at +period_ns=$period on $source_dir: ${#runs[@]} runs, $broken not passed, $r5_total resets in the R5 window, $reg_total in the reg window"
[ "$broken" -eq 0 ] || exit 1
[ "$r5_total" -gt 0 ] || { echo "no core reset lands in the R5 window" >&2; exit 1; }
