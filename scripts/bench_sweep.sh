#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-j JOBS] SOURCE BUILD FIRST_SEED LAST_SEED RUN..." >&2
  echo "  SOURCE holds rtl/, tb/ and design.json; BUILD lies outside it; RUN is a test name, e.g. errors" >&2
  exit 2
}

parallel=4
while getopts "j:" option; do
  case $option in
    j) parallel=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 5 ] || usage

source_dir=$(cd "$1" && pwd -P)
build=$2
first=$3
last=$4
shift 4
tests=("$@")

for item in rtl/files.f tb/vfe_tb.sv design.json; do
  [ -e "$source_dir/$item" ] || { echo "no $item in $source_dir" >&2; exit 2; }
done

# The build folder is resolved from its nearest existing parent, so that it is checked before
# it is made.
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

# The first clock of design.json is core_clk, whose period every run is given.
period=$(sed -n 's/.*"period_ns": *\([0-9.]*\).*/\1/p' "$source_dir/design.json" | head -1)

# BUILD
cd "$source_dir"
mapfile -t rtl < <(grep -v '^[[:space:]]*$' rtl/files.f)
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module vfe_tb -Itb -Irtl --Mdir "$build/obj" -o bench \
  "${rtl[@]}" tb/models/*.v tb/vfe_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -j "$parallel" -f Vvfe_tb.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1 >> "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# RUNS
logs=$build/logs
rm -rf "$logs"
mkdir -p "$logs"
names=()
for test in "${tests[@]}"; do
  for ((seed = first; seed <= last; seed++)); do
    name=test=$test,seed=$seed
    names+=("$name")
    "$build/obj/bench" "+test=$test" "+seed=$seed" "+period_ns=$period" > "$logs/$name.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n || true
    done
  done
done
wait || true

# VERDICTS
# A run passes when its last verdict is BENCH PASS and nothing failed or stopped it.
failed=0
for name in "${names[@]}"; do
  log=$logs/$name.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    continue
  fi
  failed=$((failed + 1))
  first_error=$(grep -m1 -E '^BENCH (ERROR|FAIL)|%Error|Assertion failed' "$log" || tail -1 "$log")
  printf '%-28s %s\n' "$name" "$first_error"
done
total=${#names[@]}
echo "sweep of $(IFS=,; echo "${tests[*]}") over seeds $first to $last on $source_dir: $total runs, $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
