# Boxes of the ECO's cells in um, one a line, for flow/picture.py

read_db $::env(MARK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set marks [open $::env(MARK_FILE) w]
set count 0

# MARK_LIST names the cells one a line, else the ECO's own are marked
set listed {}
if {[info exists ::env(MARK_LIST)]} {
  set file [open $::env(MARK_LIST)]
  set listed [split [string trim [read $file]] \n]
  close $file
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$listed ne {} ? [lsearch -exact $listed $name] >= 0 :
      [string match eco_* $name] || [string match {u_apb_regs.int_*\\\[6\\\]*} $name]} {
    set box [$inst getBBox]
    puts $marks [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
      [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    incr count
  }
}
close $marks
if {$listed ne {} && $count != [llength $listed]} {
  error "cell_marks: $count of the [llength $listed] cells in $::env(MARK_LIST) found"
}
puts "cell_marks: $count cells"
