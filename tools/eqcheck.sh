#!/bin/bash
set -euo pipefail
netlist=$(realpath "$1")
root=$(pwd)
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
library_flags=()
for library in $SLOW_LIBS $SRAM_VIEWS; do
    libraries+=("$(realpath "$library")")
    library_flags+=(--lib "$(realpath "$library")")
done

# SCAN
# A netlist with scan flops is compared in functional mode: scan_en is held at 0, and the
# chain outputs come off both designs because the RTL ties them low.
removed=()
constants=""
if grep -q 'SDFH' "$netlist"; then
    removed=(--remove-port scan_out)
    constants="scan_en: 0"
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+vfe\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[11:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
if count != 1:
    sys.exit("scan_out is not declared once as an output")
open(sys.argv[2], "w").write(text)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi

# REFERENCE
parameters=()
if [ -n "${SESSIONS:-}" ]; then
    parameters=(-G "SESSIONS=$SESSIONS")
fi
# A copy of the sources (a grade's, say) is named by EQUIVALENCE_SOURCE, and the
# hints come from the synthesis of the netlist's own sources.
source_dir=${EQUIVALENCE_SOURCE:-.}
sources=$(grep -v '^\s*\(#\|//\|$\)' "$source_dir/rtl/files.f" | sed "s|^|$source_dir/|")
gatesyn ref --top vfe --all-boxes "${library_flags[@]}" "${removed[@]}" "${parameters[@]}" \
    --threads "$THREADS" --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources

# An x that the RTL leaves (a read past an end, say) may then be any value in the netlist.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

hints=""
stages=${EQUIVALENCE_STAGES:-$root/build/synth/stages}
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

# JOB
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@CONSTANTS@|$constants|" -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" tools/eqcheck.yaml > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 3 run.log
echo "equivalence check of $1: exit $status after $(( $(date +%s) - start )) s"
exit $status
