#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [--period NS] [--window-delay NS] [--window NS] [--scope SCOPE] LAYOUT WORK" >&2
  echo "  LAYOUT holds final.v and final.spef; WORK takes the simulation, the VCD and the reports" >&2
  echo "  --period        core_clk period (default 0.998 ns)" >&2
  echo "  --window-delay  start of the VCD after both resets are released (default 1000 ns)" >&2
  echo "  --window        length of the VCD (default 2000 ns)" >&2
  echo "  --scope         the netlist's scope in the VCD (default idle_tb/dut)" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd -P)
period=0.998
reg_period=5.0
window_delay=1000
window=2000
scope=idle_tb/dut
least_share=95
while [ $# -gt 0 ]; do
  case $1 in
    --period) period=${2:?}; shift 2 ;;
    --window-delay) window_delay=${2:?}; shift 2 ;;
    --window) window=${2:?}; shift 2 ;;
    --scope) scope=${2:?}; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
for value in "$period" "$window_delay" "$window"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage
done

fail() {
  echo "idle power: FAIL $*" >&2
  exit 1
}

# INPUTS
layout=$(cd "$1" && pwd -P) || fail "no layout folder $1"
netlist=$layout/final.v
spef=$layout/final.spef
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
simulator=${SIMULATE_IDLE:-$root/tools/simulate_idle.sh}
analyzer=${STA_EXE:-sta}
bench=$root/tests/probes/idle_tb.sv
macros=(fakeram_256x128 fakeram_256x64)

libs=()
for flavour in RVT LVT SLVT; do
  libs+=("$kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib"
         "$kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz")
  done
done
models=()
for macro in "${macros[@]}"; do
  libs+=("$root/build/signoff-views/$macro.lib")
  models+=("$kit/verilog/$macro.v")
done
constraints=("$root/constraints/vfe_1ghz_func.sdc" "$root/flow/scan_func.sdc")

for file in "$netlist" "$spef" "$bench" "${libs[@]}" "${models[@]}" "${constraints[@]}" "$root/flow/idle_power.tcl"; do
  [ -s "$file" ] || fail "missing input $file"
done
[ -x "$simulator" ] || fail "the simulator hook $simulator cannot be run"
command -v "$analyzer" > /dev/null || fail "no $analyzer on the PATH"

mkdir -p "$2"
work=$(cd "$2" && pwd -P)
case "$work/" in
  "$root"/*) fail "the work folder $work lies inside $root" ;;
esac
reports=$work/reports
rm -rf "$reports" "$work/idle.vcd" "$work/simulation.log" "$work/analysis.log" "$work/idle_power.rpt"
mkdir -p "$reports"
started=$SECONDS

# FILE LIST
# Run-time copies of the kit's cell models, one for each threshold flavour.
mapfile -t cells < <(cd "$work" && PYTHONPATH=$root/scripts python3 -c '
import os, sys
from scan_shift_check import cell_models
for path in cell_models(sys.argv[1], "."):
    print(os.path.abspath(path))
' "$kit/verilog/stdcell") || fail "the cell models could not be copied"
[ ${#cells[@]} -gt 0 ] || fail "no cell models from $kit/verilog/stdcell"
printf '%s\n' "${cells[@]}" "${models[@]}" "$netlist" "$bench" > "$work/files.f"

# SIMULATION
echo "idle power: simulating $netlist, core_clk $period ns, window of $window ns from $window_delay ns after reset"
status=0
(cd "$work" && "$simulator" "$work/files.f" idle_tb "+period_ns=$period" "+reg_period_ns=$reg_period" \
  "+window_delay_ns=$window_delay" "+window_ns=$window" "+vcd=$work/idle.vcd") > "$work/simulation.log" 2>&1 || status=$?
simulated=$((SECONDS - started))
window_start=$(sed -n 's/^IDLE window start \([0-9.]*\) ns$/\1/p' "$work/simulation.log")
window_end=$(sed -n 's/^IDLE window end \([0-9.]*\) ns$/\1/p' "$work/simulation.log")
if [ $status -ne 0 ] || [ -z "$window_start" ] || [ -z "$window_end" ] || [ ! -s "$work/idle.vcd" ]; then
  tail -20 "$work/simulation.log" >&2
  fail "the simulation did not reach the end of its window (exit $status), see $work/simulation.log"
fi
echo "idle power: VCD of $window_start to $window_end ns in ${simulated} s"

# POWER ANALYSIS
status=0
(cd "$work" && IDLE_REPORTS=$reports IDLE_LIBS="${libs[*]}" IDLE_NETLIST=$netlist IDLE_SPEF=$spef \
  IDLE_SDC="${constraints[*]}" IDLE_CORE_PERIOD=$period IDLE_REG_PERIOD=$reg_period \
  IDLE_SCOPE=$scope IDLE_VCD=$work/idle.vcd \
  "$analyzer" -no_splash -threads 4 -exit "$root/flow/idle_power.tcl") > "$work/analysis.log" 2>&1 || status=$?
analyzed=$((SECONDS - started - simulated))
missing=
for report in groups.tsv annotation.txt instances.tsv power.rpt; do
  [ -s "$reports/$report" ] || missing="$missing $report"
done
if [ $status -ne 0 ] || [ -n "$missing" ]; then
  grep -v '^Warning' "$work/analysis.log" | tail -20 >&2
  fail "the power analysis stopped (exit $status${missing:+, no$missing}), see $work/analysis.log"
fi

# ANNOTATION
count() {
  awk -F'\t' -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "" }' "$reports/annotation.txt"
}
pins=$(count pins)
from_vcd=$(count vcd)
from_clocks=$(count clock)
for value in "$pins" "$from_vcd" "$from_clocks"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "cannot read $reports/annotation.txt"
done
[ "$pins" -gt 0 ] || fail "no pins in the netlist"
others=$((pins - from_vcd - from_clocks))
share=$(awk -v vcd="$from_vcd" -v clocks="$from_clocks" -v pins="$pins" 'BEGIN { printf "%.2f", 100 * (vcd + clocks) / pins }')

# REPORT
{
  echo "IDLE POWER"
  echo
  echo "layout      $layout (final.v, final.spef)"
  echo "corner      TT, RVT, LVT and SLVT libraries of the kit; SRAM views of build/signoff-views"
  echo "constraints constraints/vfe_1ghz_func.sdc, flow/scan_func.sdc"
  echo "clocks      core_clk $period ns, reg_clk $reg_period ns"
  echo "activity    zero-delay simulation of tests/probes/idle_tb.sv ($("$simulator" --version 2>&1 | head -1))"
  echo "            resets released, test pins at 0, every valid low and every ready high"
  echo "window      VCD of $scope from $window_start to $window_end ns"
  echo "analysis    OpenSTA $("$analyzer" -version 2>&1 | head -1), read_vcd and report_power"
  echo
  printf '%-16s %12s %12s %12s %12s %7s\n' group internal_mw switching_mw leakage_mw total_mw share
  awk -F'\t' 'NR > 1 { row[NR] = $0; if ($1 == "total") total = $5 }
    END {
      for (line = 2; line in row; line++) {
        split(row[line], field, "\t")
        if (field[1] == "pad") continue
        printf "%-16s %12.4f %12.4f %12.4f %12.4f %6.1f%%\n", field[1], field[2] * 1e3, field[3] * 1e3,
          field[4] * 1e3, field[5] * 1e3, (total > 0 ? 100 * field[5] / total : 0)
      }
    }' "$reports/groups.tsv"
  echo
  echo "The SRAM views carry no power of their own, so the macro group holds none of the SRAMs' power."
  echo
  echo "pins        $pins signal pins: $from_vcd from the VCD, $from_clocks on the clock network" \
       "(from the clock periods), $others without activity"
  echo "annotated   $share% (at least $least_share% required)"
  echo "run time    $((SECONDS - started)) s (simulation $simulated s, analysis $analyzed s)"
  echo "instances   $reports/instances.tsv"
} > "$work/idle_power.rpt"
cat "$work/idle_power.rpt"

if awk -v share="$share" -v least="$least_share" 'BEGIN { exit !(share < least) }'; then
  fail "only $share% of the pins are annotated, see $reports/unannotated.txt"
fi
echo "idle power: PASS"
