#!/bin/sh
# Run one project check, keep its log and print its result line.
# Usage: scripts/run_check.sh NAME LOG COMMAND...

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

# A check passes only on a zero exit status together with its own PASS
# line, so a crash or a missing report never reads as a pass.
grep "^check-$name:" "$log"
if [ $status -eq 0 ] && grep -q "^check-$name: PASS" "$log" && ! grep -q "^check-$name: FAIL" "$log"; then
  exit 0
fi
if ! grep -q "^check-$name: FAIL" "$log"; then
  echo "check-$name: FAIL, the check stopped with status $status and no result (log $log)"
  tail -15 "$log"
fi
exit 1
