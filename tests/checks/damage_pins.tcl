# Copies of a final database with their pins changed, for the pin check
# Usage: DAMAGE=KIND SOURCE=A.odb DEST=B.odb openroad -exit -no_init tests/checks/damage_pins.tcl

set kind $::env(DAMAGE)
read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin's shapes offset by dx and dy database units
proc move_pin {bterm dx dy} {
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $moved $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
    $moved setPlacementStatus $status
  }
}

switch $kind {
  moved_pin {
    # One rate-update pin a single M4 track (48 nm) higher on the west edge
    set bterm [$block findBTerm {upd_data[7]}]
    move_pin $bterm 0 48
  }
  narrow_die {
    # Not a fault: the die 10.368 um narrower, the east pins moved west
    # with the edge. Cells and wires are left where they were, so the copy
    # serves the pin check only.
    set shift [expr {round(10.368 * $dbu)}]
    set die [$block getDieArea]
    set east {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMax] == [$die xMax] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend east $bterm
          }
        }
      }
    }
    foreach bterm [lsort -unique $east] {
      move_pin $bterm -$shift 0
    }
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] - $shift}] [$die yMax]]
    puts "[llength [lsort -unique $east]] east pins moved [expr {$shift / double($dbu)}] um west with the edge"
  }
  default {
    error "no pin damage named $kind"
  }
}

write_db $::env(DEST)
puts "$kind written to $::env(DEST)"
