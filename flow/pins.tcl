# Pin placement procedures

# Ports whose names match any of the patterns, in dictionary order
proc find_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Pins in the given order along one die edge, spread evenly from one
# point to another (um), on the M4 tracks at the west and east edges and
# the M5 tracks at the north and south edges
proc place_pin_row {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  if {$step < 0.144} {
    error "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {0.012 + 0.048 * round(($from + $index * $step - 0.012) / 0.048)}]
    switch $edge {
      west { set place [list 0.25 $along] }
      east { set place [list [expr {$width - 0.25}] $along] }
      north { set place [list $along [expr {$height - 0.25}]] }
      south { set place [list $along 0.25] }
    }
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer M4 -location $place -pin_size {0.5 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M5 -location $place -pin_size {0.024 0.5} -force_to_die_boundary
    }
    incr index
  }
}
