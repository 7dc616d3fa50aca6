#!/bin/bash
# The bench with tra_tb_inside.sv bound into the design. Runs the plusargs of
# design.json, or each argument as one run's plusargs. Run from anywhere.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-/tmp/tra_inside}
mkdir -p "$build"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --top-module hosta_tra_tb -Mdir "$build/obj" -o bench -Itb \
  tests/checks/models/ICGx4_ASAP7_75t_L.v tests/checks/models/fakeram7_256x32.v tests/checks/models/fakeram_256x64.v \
  $files tb/hosta_tra_tb.sv tb/tra_tb_inside.sv > "$build/build.log" 2>&1 \
  || { echo "FAIL: the bench with the bound checker did not build"; tail -n 20 "$build/build.log"; exit 1; }

runs=()
if [ $# -eq 0 ]; then
  while IFS= read -r run; do
    runs+=("$run")
  done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=("$@")
fi

failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -c 'a-zA-Z0-9_,\n' '_').log"
  # word splitting of $run is wanted: one run may hold several plusargs
  "$build/obj/bench" $run +period_ns=1.111 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run"
    grep -m 3 "BENCH FAIL\|%Error" "$log" || tail -n 3 "$log"
    failed=1
  fi
  grep "^tra_tb_inside:" "$log" || true
done
exit $failed
