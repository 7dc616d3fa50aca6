#!/bin/sh
# Scan shift simulation of the netlist of a database, through every chain
set -u

db=${CHECK_DB:?}
chain_file=${SCAN_CHAINS:?}
work=${CHECK_WORK:-${CHECKS_OUT:-build/checks}/scan_shift}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "check-scan-shift: FAIL, $*"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
[ -f "$chain_file" ] || fail "no chain list $chain_file"
rm -rf "$work"
mkdir -p "$work"

# Chain lengths as the flow stitched them
arguments=$(awk '/^chain / { printf " +length%d=%d", $2, $6; chains++ } END { printf " +chains=%d", chains }' "$chain_file")
chains=$(awk '/^chain / { chains++ } END { print chains + 0 }' "$chain_file")
listed=$(awk '/^chain / { total += $6 } END { print total + 0 }' "$chain_file")
[ "$chains" -gt 0 ] || fail "no chain in $chain_file"

env CHECK_DB="$db" NETLIST_OUT="$work/netlist.v" openroad -exit -no_init scripts/write_netlist.tcl \
  > "$work/netlist.log" 2>&1 || fail "no netlist from $db (see $work/netlist.log)"

# Every scan flop is on a chain, and all take their clock's rising edge,
# which the expected latency assumes. Spare flops (spare_*) stay off the
# chains until a change uses one, so they are left out by name.
rising=$(grep -c '^ *SDFH' "$work/netlist.v")
spares=$(grep -c '^ *SDF[HL][^ ]* *spare_' "$work/netlist.v")
falling=$(grep -c '^ *SDFL' "$work/netlist.v")
[ "$falling" -eq 0 ] || fail "$falling falling-edge scan flops, which this check does not model"
echo "check-scan-shift: $spares spare scan flops (spare_*) left out of $rising"
rising=$((rising - spares))
[ "$rising" -eq "$listed" ] || fail "$rising scan flops in the netlist outside the spares, but $listed on the chains of $chain_file"

python3 scripts/liberty_cells.py "$work/cells.v" \
  "$libs"/asap7sc7p5t_AO_LVT_TT_*.lib.gz "$libs"/asap7sc7p5t_INVBUF_LVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_OA_LVT_TT_*.lib.gz "$libs"/asap7sc7p5t_SIMPLE_LVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_SEQ_LVT_TT_*.lib \
  "$libs"/asap7sc7p5t_AO_SLVT_TT_*.lib.gz "$libs"/asap7sc7p5t_INVBUF_SLVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_OA_SLVT_TT_*.lib.gz "$libs"/asap7sc7p5t_SIMPLE_SLVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_SEQ_SLVT_TT_*.lib \
  --netlist "$work/netlist.v" > "$work/cells.log" 2>&1 || fail "no cell models (see $work/cells.log)"

echo "check-scan-shift: netlist of $db, $chains chains of $listed flops from $chain_file, Icarus Verilog"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/checks/scan_shift_tb.v "$work/netlist.v" \
  "$work/cells.v" tests/checks/models/fakeram_256x64.v tests/checks/models/fakeram7_256x32.v \
  > "$work/build.log" 2>&1 || fail "iverilog cannot build the netlist (see $work/build.log)"
vvp -n "$work/scan_shift.vvp" $arguments > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^check-scan-shift: PASS" "$work/run.log"
