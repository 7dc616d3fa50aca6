# Legal placement with timing repair at the slow and fast corners, in
# every mode

source flow/open.tcl
read_db $::env(PLACE_START_DB)
source flow/modes.tcl
estimate_parasitics -placement

# Port buffers, then slew, capacitance and wire repair. Both run in the
# shift mode, which holds nothing constant. The func mode holds scan_en
# and scan_in by case analysis, and both commands pass such nets by.
# Extracted wires gave up to 12% more slew than the estimates, so the
# trees of scan_en, the resets and the other wide nets are built here
# with a margin.
sta::set_cmd_scene shift_slow
buffer_ports
repair_design -slew_margin 20 -cap_margin 10
sta::set_cmd_scene func_slow

# Scan-enable leaves of at most 24 pins, each on a BUFx12f at its centre.
# The placement estimate of the leaves that repair_design built, up to 86
# pins on one BUFx24, read 102 ps where the routed net read 290 to 311 ps,
# since the routed net runs from pin to pin through M1 and M2 vias.
set leaf_pins 24
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set block [ord::get_db_block]
proc scan_enable_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[scan_enable_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}

proc groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$middle - 1}]] $size] [groups [lrange $sorted $middle end] $size]]
}

set leaves 0
foreach net [scan_enable_nets [[$block findBTerm scan_en] getNet]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $leaf_pins} {
    continue
  }
  foreach group [groups $loads $leaf_pins] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [odb::dbInst_create $block $leaf_master scan_enable_leaf_$leaves]
    set output [odb::dbNet_create $block scan_enable_net_$leaves]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr leaves
  }
}
puts "repair: $leaves scan-enable leaf buffers"
detailed_placement
estimate_parasitics -placement

# Setup only: hold waits for the clock tree. The margin is kept for the
# routed wires, which cost the coalescing file's merge 13 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/3_2_place.odb
