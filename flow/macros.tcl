# Macro placement procedures

# Macro instances whose names match a pattern, in index order
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# Macros side by side along the south or north core edge, from x (um)
# eastwards, each with a routing channel of the given width on its pin
# side. Pins face west in R0 and MX, east in MY and R180. Each macro is
# moved into the core until its M4 pins sit on the M4 tracks.
proc place_macro_row {insts edge x channel orient} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set pins_east [expr {$orient in {MY R180}}]
  set flipped [expr {$orient in {MX R180}}]
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]

    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    if {$flipped} {
      set pin_y [expr {$height - $pin_y}]
    }

    if {$edge eq "south"} {
      set y [$core yMin]
      set y [expr {$y + ($pitch - ($y + $pin_y - $offset) % $pitch) % $pitch}]
    } else {
      set y [expr {[$core yMax] - $height}]
      set y [expr {$y - ($y + $pin_y - $offset) % $pitch}]
    }
    set left [expr {round(($pins_east ? $x : $x + $channel) * $dbu)}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
    set x [expr {$x + $width / double($dbu) + $channel}]
  }
  return $x
}
