#!/bin/bash
set -euo pipefail

work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"

remove=()
for port in $EQ_REMOVE; do
  remove+=(--remove-port "$port")
done
parameters=()
for parameter in $EQ_PARAMETERS; do
  parameters+=(-G "$parameter")
done
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done

gatesyn ref --top "$EQ_TOP" "${libs[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  "${remove[@]}" "${parameters[@]}" -y "$EQ_RTL_DIR" $EQ_RTL
cp "$EQ_NETLIST" "$work/in/net.v"
cp -r "$EQ_STAGES" "$work/in/stages"

quoted_libs=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
quoted_clocks=$(for clock in $EQ_CLOCKS; do printf "'%s', " "$clock"; done)
constants=$(for constant in $EQ_CONSTANTS; do printf "%s: %s, " "${constant%=*}" "${constant#*=}"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
constants: {${constants%, }}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
