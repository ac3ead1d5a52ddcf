#!/usr/bin/env bash
set -euo pipefail
top=$1
clocks=$2
liberty=$3
threads=$4
wall=$5

quoted() {
  local list=() word
  for word in $1; do list+=("'$word'"); done
  local IFS=,
  echo "[${list[*]}]"
}

# An x that the reference leaves open may take any value in the netlist, as the
# reference's findings call for.
test -f in/ref.v.findings
golden_x=free
open_values=$(grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' in/ref.v.findings || true)
if [ -n "$open_values" ]; then
  golden_x=dont_care
fi

# A level with partitions keeps them as boxes, and its synthesis stages
# instantiate them without defining them, so the search would read no stage
# and go unguided. Each stage file gets the box declarations that it lacks.
if [ -d in/stages ]; then
  for box in $(sed -n 's/^module \([A-Za-z_][A-Za-z_0-9$]*\).*/\1/p' in/ref.v.boxes); do
    for stage in in/stages/*.v; do
      grep -q "^module $box\b" "$stage" && continue
      awk -v box="$box" '
        /^\(\* blackbox \*\)/ { held = $0; next }
        $1 == "module" { inside = ($2 ~ "^" box "[ (;]" || $2 == box) ; if (inside && held != "") print held }
        inside { print }
        $1 == "endmodule" { inside = 0 }
        { held = "" }' in/ref.v.boxes >> "$stage"
      grep -q "^module $box\b" "$stage" || { echo "equiv_job: box $box not added to $stage" >&2; exit 1; }
    done
  done
fi

cat > job.yaml <<JOB
$(printf '%s\n' "$open_values" | sed '/^$/d; s/^/# open in the reference: /')
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$top.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "$liberty")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted "$clocks")
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB
