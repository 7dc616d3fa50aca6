#!/bin/sh
# Builds and runs the update-side unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
entries=${1:-16}
work=${TMPDIR:-/tmp}/update_side_$entries
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  -GCOAL_ENTRIES="$entries" --top-module update_side_tb -Mdir "$work" \
  tests/unit/update_side_tb.sv tests/unit/sram_models.v \
  rtl/tra_upd_pipe.v rtl/tra_flow_table.v rtl/tra_coal_file.v rtl/tra_sum_banks.v \
  rtl/tra_sram_256x64.v rtl/tra_sram_256x32.v > "$work/build.log"
"$work/Vupdate_side_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} +seed=${SEED:-1}
