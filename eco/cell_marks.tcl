# Boxes of the ECO's cells in um, one a line, for flow/picture.py

read_db $::env(MARK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set marks [open $::env(MARK_FILE) w]
set count 0
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {u_apb_regs.int_*\\\[6\\\]*} [$inst getName]]} {
    set box [$inst getBBox]
    puts $marks [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
      [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    incr count
  }
}
close $marks
puts "cell_marks: $count cells"
