#!/bin/bash
# formal proofs on the RTL: the two mutants that no run of the testbench kills, and the three branches that
# no legal input reaches; usage: tests/proofs/run.sh OUTPUT_FOLDER [PROOF ...]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
proofs=${*:-wb_slot_lane wb_slot_miter fma_both_zero fma_window_pdr axi_core_up}

mkdir -p "$out/src"
cp "$root"/rtl/*.sv "$root"/tests/proofs/*.sv "$root"/tests/proofs/*.v "$out/src/"
cp "$root"/tests/proofs/*.sby "$out/"

# mutant: one expression replaced, each edit must match exactly one line
mutate() {
  local from=$1 to=$2 expression=$3 replacement=$4
  if [ "$(grep -cF -- "$expression" "$out/src/$from")" != 1 ]; then
    echo "mutant $to: '$expression' is not on exactly one line of $from" >&2
    exit 1
  fi
  awk -v e="$expression" -v r="$replacement" '{ i = index($0, e); if (i) $0 = substr($0, 1, i - 1) r substr($0, i + length(e)); print }' \
    "$out/src/$from" > "$out/src/$to"
}

# u_wb.slot[8] stuck at 1 in writes7, as a module of its own name
mutate vl_wb.sv vl_wb_step.sv "slot[8] & (op[8][5:4] != 2'b11)" "1'b1 & (op[8][5:4] != 2'b11)"
mutate vl_wb_step.sv vl_wb_mutant.sv "module vl_wb #(" "module vl_wb_mutant #("
rm "$out/src/vl_wb_step.sv"

# both_zero stuck at 0 in F2
mutate vl_fma_f2.sv vl_fma_f2_mutant.sv "product_zero & addend_zero" "1'b0"

status=0
cd "$out"
# a name with a task after its last underscore runs that task of the file
for proof in $proofs; do
  file=$proof
  task=
  if [ ! -f "$proof.sby" ]; then
    file=${proof%_*}
    task=${proof##*_}
  fi
  if sby -f "$file.sby" $task > "$proof.log" 2>&1; then
    echo "$proof: PASS"
  else
    echo "$proof: FAIL (see $out/$proof.log)"
    status=1
  fi
done
exit $status
