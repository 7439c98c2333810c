#!/bin/bash
# Proves two RTL versions of one module equal, both ways: each version is
# synthesized by gatesyn and proved by eqcheck against the other's RTL
# reference. Arguments: OUT TOP PACKAGE OLD.sv NEW.sv LIBERTY...
# Only exit 0 of both proofs passes.
set -euo pipefail
out=$(realpath -m "$1"); top=$2; package=$3; old=$4; new=$5; shift 5
libs=("$@")
lib_flags=(); for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
rm -rf "$out"; mkdir -p "$out"

prove() {  # NAME NETLIST_SOURCE REFERENCE_SOURCE
  local name=$1 from=$2 against=$3 dir="$out/$1"
  mkdir -p "$dir/job/ref" "$dir/job/net"
  gatesyn --top "$top" "${lib_flags[@]}" --same-polarity --registers keep \
    --stages "$dir/job/ref/stages" -o "$dir/job/net/net.v" "$package" "$from" > "$dir/synth.log" 2>&1
  gatesyn ref --top "$top" "${lib_flags[@]}" -o "$dir/job/ref/ref.v" \
    --findings "$dir/reference.findings" "$package" "$against" > "$dir/reference.log" 2>&1
  local libraries
  libraries=$(printf "'%s', " "${libs[@]}"); libraries=${libraries%, }
  cat > "$dir/job/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['ref/stages']
budget_wall_s: 900
threads: 4
report_json: 'report.json'
YAML
  if (cd "$dir/job" && eqcheck --config job.yaml > ../eqcheck.log 2>&1); then
    echo "PASS  $name: eqcheck exit 0"
  else
    echo "FAIL  $name: eqcheck exit $?"; tail -n 20 "$dir/eqcheck.log"; return 1
  fi
}

prove old_netlist_vs_new_rtl "$old" "$new"
prove new_netlist_vs_old_rtl "$new" "$old"
