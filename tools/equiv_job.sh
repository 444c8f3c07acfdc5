#!/usr/bin/env bash
# Job file of the equivalence check
set -euo pipefail

work_dir=$1
reference=$2
netlist=$3

# Check that the inputs lie one folder below the working folder
for file in "$reference" "$reference.boxes" "$netlist"; do
    [ -f "$work_dir/$file" ] || { echo "equiv_job: no $work_dir/$file" >&2; exit 1; }
    [ "$(dirname "$file")" != . ] || { echo "equiv_job: $file lies in the working folder" >&2; exit 1; }
done

quote_list() {
    local items="" word
    for word in "$@"; do
        items+="${items:+, }'$word'"
    done
    echo "[$items]"
}

# Name the libraries by their real paths
libraries=()
for library in $EQUIV_LIBS; do
    libraries+=("$(realpath -e "$library")")
done

constants=""
for pair in $EQUIV_CONSTANTS; do
    constants+="${constants:+, }${pair%%:*}: ${pair#*:}"
done

# Let an x of the RTL take any value only where the reference reports one
findings="$work_dir/$reference.findings"
[ -f "$findings" ] || { echo "equiv_job: no $findings" >&2; exit 1; }
open_values=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$findings")
golden_x=free
if [ -n "$open_values" ]; then
    golden_x=dont_care
    echo "equiv_job: values that the RTL leaves open, so golden_x: dont_care" >&2
    sed 's/^/equiv_job:   /' <<< "$open_values" >&2
fi

cat <<EOF
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quote_list "${libraries[@]}")
coarse_cells: true
mode: replace
golden_x: $golden_x
clock: $(quote_list $EQUIV_CLOCKS)
control_rule: off
constants: {$constants}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'check.log'
EOF
