#!/bin/sh
# Idle against full-load standard-cell power, from the workload run on the
# netlist of a database
set -u

db=${CHECK_DB:?}
limit=${IDLE_POWER_MAX_PCT:?}
work=${CHECK_WORK:-${CHECKS_OUT:-build/checks}/power}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "check-idle-power: FAIL, $*"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
rm -rf "$work"
mkdir -p "$work"

# Netlist and cell models
env CHECK_DB="$db" NETLIST_OUT="$work/netlist.v" openroad -exit -no_init scripts/write_netlist.tcl \
  > "$work/netlist.log" 2>&1 || fail "no netlist from $db (see $work/netlist.log)"
python3 scripts/liberty_cells.py "$work/cells.v" \
  "$libs"/asap7sc7p5t_AO_LVT_TT_*.lib.gz "$libs"/asap7sc7p5t_INVBUF_LVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_OA_LVT_TT_*.lib.gz "$libs"/asap7sc7p5t_SIMPLE_LVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_SEQ_LVT_TT_*.lib \
  "$libs"/asap7sc7p5t_AO_SLVT_TT_*.lib.gz "$libs"/asap7sc7p5t_INVBUF_SLVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_OA_SLVT_TT_*.lib.gz "$libs"/asap7sc7p5t_SIMPLE_SLVT_TT_*.lib.gz \
  "$libs"/asap7sc7p5t_SEQ_SLVT_TT_*.lib \
  --netlist "$work/netlist.v" > "$work/cells.log" 2>&1 || fail "no cell models (see $work/cells.log)"

# Testbench on the netlist. Names that start with an underscore are traced
# too, because most of the netlist's cells and nets have such names.
verilator --binary --timing --trace --trace-underscore -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module power_window -Itb -Mdir "$work/obj" -o power_sim \
  tests/checks/power_window.sv tb/hosta_tra_tb.sv "$work/netlist.v" "$work/cells.v" \
  tests/checks/models/fakeram_256x64.v tests/checks/models/fakeram7_256x32.v \
  > "$work/build.log" 2>&1 || fail "the testbench does not build on the netlist (see $work/build.log)"

# The first run finds the windows and must pass on its own
"$work/obj/power_sim" +test=workload +period_ns=1.111 > "$work/workload.log" 2>&1
grep -q "^BENCH PASS" "$work/workload.log" || fail "the workload run does not pass on the netlist of $db (see $work/workload.log)"
figure() {
  value=$(sed -n "s/^FIGURE $1 \([0-9.][0-9.]*\)\$/\1/p" "$work/workload.log" | head -1)
  [ -n "$value" ] || fail "the workload run printed no FIGURE $1 (see $work/workload.log)"
  echo "$value"
}
full_start=$(figure full_start_ns)
full_end=$(figure full_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)

# One run for each window, side by side
"$work/obj/power_sim" +test=workload +period_ns=1.111 \
  +dump_from_ns="$full_start" +dump_to_ns="$full_end" +dump_file="$work/full.vcd" > "$work/full.log" 2>&1 &
full_run=$!
"$work/obj/power_sim" +test=workload +period_ns=1.111 \
  +dump_from_ns="$idle_start" +dump_to_ns="$idle_end" +dump_file="$work/idle.vcd" > "$work/idle.log" 2>&1
idle_status=$?
wait $full_run
full_status=$?
[ $full_status -eq 0 ] && grep -q "^power_window: dumped" "$work/full.log" || fail "no full-load VCD (see $work/full.log)"
[ $idle_status -eq 0 ] && grep -q "^power_window: dumped" "$work/idle.log" || fail "no idle VCD (see $work/idle.log)"

# OpenSTA's read_vcd takes the identifier of a real variable's change for
# a time stamp when it starts with '#', and stops (stoll). The bench's real
# variables carry none of the design's activity, so they are dropped.
for vcd in "$work/full.vcd" "$work/idle.vcd"; do
  awk '/\$enddefinitions/ {values = 1} values ? !/^r/ : !/\$var real/' "$vcd" > "$vcd.cells" \
    && mv "$vcd.cells" "$vcd" || fail "could not drop the real variables from $vcd"
done

echo "check-idle-power: workload run on the netlist of $db, full load $full_start to $full_end ns (sustained updates and back-to-back reallocations), idle $idle_start to $idle_end ns"
env CHECK_DB="$db" FULL_VCD="$work/full.vcd" IDLE_VCD="$work/idle.vcd" IDLE_POWER_MAX_PCT="$limit" \
  openroad -exit -no_init scripts/idle_power.tcl
