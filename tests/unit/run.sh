#!/bin/sh
# Unit benches of the sweep side: run from the repository root or from here.
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
build=${BUILD:-/tmp/tra_unit}
mkdir -p "$build"

run() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "${name}_tb" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1
  "$build/$name/$name" > "$build/$name.log" 2>&1 || true
  grep "UNIT" "$build/$name.log"
  grep -q "UNIT PASS" "$build/$name.log"
}

run div_mul "$here/div_mul_tb.sv" "$rtl/tra_div24.v" "$rtl/tra_mul8x24.v"
run sweep "$here/sweep_tb.sv" "$here/models/fakeram_256x64.v" "$rtl/tra_sram_256x64.v" \
  "$rtl/tra_div24.v" "$rtl/tra_mul8x24.v" "$rtl/tra_sweep.v" "$rtl/tra_param_banks.v" "$rtl/tra_alw_out.v"
run apb "$here/apb_tb.sv" "$rtl/tra_sync.v" "$rtl/tra_reset_sync.v" "$rtl/tra_apb_bridge.v" "$rtl/tra_apb_regs.v"
