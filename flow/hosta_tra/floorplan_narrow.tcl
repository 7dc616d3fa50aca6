# Hosta-TRA narrow outline and its east half

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base's cells and macros (10,979 um2, 50.84% of its core) over 0.56
# give a core of 163.546 um by the base's 119.88 um. The width is rounded
# down to 378 M5 track pitches, because 379 would take the die past
# 20,850 um2. The core is then 163.296 um wide at 56.08%, and the die
# 167.616 x 124.2 um (20,817.9 um2).
set core_width 163.296
set core_height 119.880

set margin 2.16
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $tracks_tcl

# The flow table and the north gap keep their base places, so the north
# pins above the gap keep their cells. The east half is planned again.
source flow/macros.tcl
set channel 6.0
set sum_banks [find_macros *u_sum_banks*]
set param_banks [find_macros *u_param_banks*]
if {[llength $sum_banks] != 2 || [llength $param_banks] != 2} {
  error "expected 2 sum and 2 parameter macros"
}

# place_macro finds a placed macro overlapping its own old place, so the
# banks are unplaced first
foreach inst [concat $sum_banks $param_banks] {
  $inst setPlacementStatus NONE
}

# Parameter banks against the east edge, pins east in a channel that
# opens onto the east end of the middle band, where the sweep, divider
# and output queue now sit below the allowance pins
set param_width [expr {[[[lindex $param_banks 0] getMaster] getWidth] / double($dbu)}]
set param_x [expr {0.432 * floor(($x1 - $channel - $param_width) / 0.432)}]
place_macro_row [lrange $param_banks 0 0] south $param_x $channel R180
place_macro_row [lrange $param_banks 1 1] north $param_x $channel MY

# Sum banks 2 um west of them, pins west to the drain. They stand 3 um
# east of their base place, which widens the north gap and the rows of
# the coalescing file.
set sum_width [expr {[[[lindex $sum_banks 0] getMaster] getWidth] / double($dbu)}]
set sum_x [expr {0.432 * floor(($param_x - 2.0 - $sum_width - $channel) / 0.432)}]
place_macro_row [lrange $sum_banks 0 0] south $sum_x $channel MX
place_macro_row [lrange $sum_banks 1 1] north $sum_x $channel R0

# North pins clear of the sum banks' channel
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax] && [$box xMax] > round(($sum_x - 2.0) * $dbu)} {
        error "north pin [$bterm getName] reaches past the sum banks' channel"
      }
    }
  }
}

set macro_halo_x 3.0
set macro_halo_y 2.16
