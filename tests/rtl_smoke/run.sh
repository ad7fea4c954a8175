#!/bin/bash
# Builds and runs the smoke bench with Verilator; SESSIONS=N sets the size parameter.
set -e
cd "$(dirname "$0")/../.."
out=build/rtl_smoke
mkdir -p $out
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module smoke_tb -GSESSIONS=${SESSIONS:-16} -Mdir $out/obj \
  -f rtl/files.f tb/models/*.v tests/rtl_smoke/smoke_tb.sv > $out/build.log 2>&1
$out/obj/Vsmoke_tb | tee $out/run.log | grep -E "LATENCY|BENCH"
grep -q "^BENCH PASS" $out/run.log
