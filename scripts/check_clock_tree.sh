#!/bin/sh
# Clock-tree skew and insertion delay at the slow and fast corners
set -u

failed=0
for corner in slow fast; do
  env CLOCK_CORNER=$corner openroad -exit -no_init scripts/check_clock_tree.tcl > ${CHECKS_OUT:-build/checks}/clock_tree_$corner.log 2>&1
  status=$?
  grep "^check-clock-tree:" ${CHECKS_OUT:-build/checks}/clock_tree_$corner.log
  if [ $status -ne 0 ] || ! grep -q "^check-clock-tree: $corner corner passes" ${CHECKS_OUT:-build/checks}/clock_tree_$corner.log; then
    failed=1
    # Without a tree the other corner has nothing more to say
    if grep -q "no clock tree" ${CHECKS_OUT:-build/checks}/clock_tree_$corner.log; then
      break
    fi
  fi
done
if [ $failed -ne 0 ]; then
  echo "check-clock-tree: FAIL, see the lines above"
  exit 1
fi
echo "check-clock-tree: PASS, skew within ${CLOCK_SKEW_MAX_PCT}% and insertion delay within ${CLOCK_LATENCY_MAX_PCT}% of each period at the slow and fast corners, macros included"
