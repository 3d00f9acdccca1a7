#!/bin/bash
# usage: tools/equivalence.sh BUILD_DIR TOP RTL_FILES..
# Proves the stitched netlist equal to the RTL with the scan enable held low and the scan outputs left out. The
# checker refuses paths through links and inputs in its working folder, so it runs in the real folder with its
# inputs one level below. NETLIST, REFERENCE and HINTS replace the stitched netlist, the reference made from
# the RTL (by a synthesized netlist of it) and the stage hints.
set -euo pipefail
build=$1
top=$2
shift 2
rtl=("$@")

work=$(realpath "$build")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)
lib_words=()
for library in $libraries; do lib_words+=(--lib "$library"); done

if [ -n "${REFERENCE:-}" ]; then
  python3 tools/strip_outputs.py "$REFERENCE" scan_out > "$work/in/ref.v"
  echo "/* no boxes: the reference is a synthesized netlist */" > "$work/in/ref.v.boxes"
else
  gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${rtl[@]}"
fi
python3 tools/strip_outputs.py "${NETLIST:-$build/stitched.v}" scan_out > "$work/in/net.v"
cp -r "${HINTS:-$build/stages}" "$work/in/stages"

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_tx', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
