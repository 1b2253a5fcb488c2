#!/bin/bash
# ===========================================================================
# equiv.sh : layout netlist against the RTL, scan held off
# ===========================================================================

set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

lib_words=()
for lib in $LIBS; do
    lib_words+=(--lib "$lib")
done

# Reference with the scan outputs removed, which the RTL ties low.
gatesyn ref --top "$level" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# The same port comes off a copy of the netlist; its wires stay.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'\n\s*scan_out\);', ');', text, count=1)
text = re.sub(r'\n\s*output (\[\d+:\d+\] )?scan_out;', r'\n wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

# Several clocks leave the pulse rule off, so glitches and crossings are
# not judged here.
control_rule=on
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
    control_rule=off
fi

liberty=$(printf "'%s', " $LIBS)
clocks=$(printf "'%s', " $CLOCKS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: $control_rule
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: equiv.log
YAML

cd "$work"
eqcheck --config job.yaml
