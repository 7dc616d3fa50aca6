#!/bin/sh
# Four-state simulation of the RTL through reset and initialisation
set -u

rtl=${CHECK_RTL:?}
work=${CHECK_WORK:-${CHECKS_OUT:-build/checks}/reset_x}

fail() {
  echo "check-reset-x: FAIL, $*"
  exit 1
}

# RTL files as design.json lists them, taken from the folder to check
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json cannot be read"
sources=""
for file in $files; do
  source="$rtl/$(basename "$file")"
  [ -f "$source" ] || fail "no RTL file $source"
  sources="$sources $source"
done

rm -rf "$work"
mkdir -p "$work"
echo "check-reset-x: RTL from $rtl, Icarus Verilog with the models in tests/checks/models"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/checks/reset_x_tb.v $sources \
  tests/checks/models/ICGx4_ASAP7_75t_L.v tests/checks/models/fakeram_256x64.v \
  tests/checks/models/fakeram7_256x32.v > "$work/build.log" 2>&1 \
  || fail "iverilog cannot build the RTL (see $work/build.log)"
vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^check-reset-x: PASS" "$work/run.log"
