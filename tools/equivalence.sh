#!/bin/bash
set -eo pipefail
level=$1
netlist=$2
stages=($3)
work=$(realpath -m "$4")

# eqcheck refuses links and inputs in its own folder, so it works in the real
# build folder with its inputs one folder below
rm -rf "$work"
mkdir -p "$work/in"
libraries=()
for lib in $LIB_FILES $MACRO_LIBS; do
  libraries+=(--lib "$lib")
done
boxes=()
for module in $BLACKBOX; do
  boxes+=(--blackbox "$module")
done
gatesyn ref --top "$level" "${libraries[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SOURCES
python3 flow/strip_ports.py "$netlist" "$work/in/net.v" "$level" scan_out
hints=()
for index in "${!stages[@]}"; do
  cp -r "${stages[$index]}" "$work/in/stages$index"
  hints+=("'in/stages$index'")
done

quoted=$(for lib in $LIB_FILES $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: [$(IFS=,; echo "${hints[*]}")]
threads: ${THREADS:-8}
budget_wall_s: ${EQUIVALENCE_BUDGET:-1200}
report_json: report.json
log_file: eqcheck.log
JOB
# a level whose registers the proof cannot relate from power-up starts from its reset
if [ -n "$EQUIVALENCE_RESET" ]; then
  printf 'reset: {%s: 0}\nreset_cycles: 4\n' "$EQUIVALENCE_RESET" >> "$work/job.yaml"
fi
cd "$work"
${PINNED:-} eqcheck --config job.yaml
