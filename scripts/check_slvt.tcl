# SLVT share of the standard cells

set path $::env(CHECK_DB)
set limit $::env(SLVT_MAX_PCT)
if {![file exists $path]} {
  puts "check-slvt: FAIL, no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]

# Every logic cell counts, taps, fill and end caps do not
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check-slvt: FAIL, no standard cells in $path"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figure [format "%.2f%% (%d of %d standard cells) in %s" $share $slvt $cells $path]
if {$share > $limit} {
  puts "check-slvt: FAIL, SLVT share $figure, more than ${limit}%"
  exit 1
}
puts "check-slvt: PASS, SLVT share $figure, limit ${limit}%"
