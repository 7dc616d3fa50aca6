# Pin shapes of a final database, for the pin report and the pin check

# A database of its own, so that two layouts can be open in one session
proc open_pin_database {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Edge that a shape touches, or area for a shape inside the die
proc shape_edge {die shape} {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return area
}

# Every pin by name: direction, use, edge (area for the supply straps)
# and its shapes as {layer xmin ymin xmax ymax} in database units, sorted
# along the edge. Each shape also gets its order among the shapes of its
# edge, counted from the south on the west and east edges and from the
# west elsewhere.
proc block_pins {block} {
  set die [$block getDieArea]
  set pins {}
  set along {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge area
    } elseif {[llength $shapes]} {
      set edge [shape_edge $die [lindex $shapes 0]]
    } else {
      set edge none
    }
    set shapes [lsort -integer -index [expr {$edge in {west east} ? 2 : 1}] $shapes]
    dict set pins $name [dict create direction [string tolower [$bterm getIoType]] \
      use [string tolower [$bterm getSigType]] edge $edge shapes $shapes]
    set index 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set key [expr {$edge in {west east} ? $y0 + $y1 : $x0 + $x1}]
      dict lappend along $edge [list $key $name $index]
      incr index
    }
  }
  dict for {edge entries} $along {
    set order 0
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]] {
      lassign $entry key name index
      dict set pins $name order $index [incr order]
    }
  }
  return $pins
}

proc to_um {block value} {
  return [format %.3f [expr {$value / double([$block getDbUnitsPerMicron])}]]
}
