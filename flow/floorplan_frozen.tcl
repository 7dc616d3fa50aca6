# Floorplan stage of an outline that starts from the base's global
# placement, with its scan-stitched netlist and its pins

source flow/open.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set outline $::env(OUTLINE)

# Base taps, supply grid and cell places
tapcell_ripup
pdngen -ripup
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
set base_east [[$block getDieArea] xMax]

source $block_dir/floorplan_$outline.tcl

# East pins move with the edge. West, north and south pins stay as the
# base has them.
set dbu [$block getDbUnitsPerMicron]
set shift [expr {$base_east - [[$block getDieArea] xMax]}]
set east_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] == $base_east && [$bterm getSigType] ni {POWER GROUND}} {
        lappend east_pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax] - 2 * $shift) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
      }
    }
  }
}
foreach pin $east_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "east pins: [llength $east_pins] moved [expr {$shift / double($dbu)}] um west"

source flow/tapcell.tcl
source flow/pdn.tcl

write_db $out/2_floorplan.odb
