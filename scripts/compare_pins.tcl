# Pins of the narrow final database against the base one. North, south
# and west pins keep their shapes exactly. East pins keep their order,
# layer and heights, and move with the east edge.
# Usage: PINS_BASE=A.odb PINS_NARROW=B.odb openroad -exit -no_init scripts/compare_pins.tcl

source flow/views_pins.tcl

foreach side {BASE NARROW} {
  if {![file exists $::env(PINS_$side)]} {
    puts "check-pins: FAIL, no database $::env(PINS_$side)"
    exit 1
  }
}
set base [open_pin_database $::env(PINS_BASE)]
set narrow [open_pin_database $::env(PINS_NARROW)]
set base_pins [block_pins $base]
set narrow_pins [block_pins $narrow]
puts "check-pins: base $::env(PINS_BASE), narrow $::env(PINS_NARROW)"

set failures 0
proc fail {message} {
  global failures
  puts "check-pins: FAIL, $message"
  incr failures
}

proc place {block shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer ([to_um $block $x0] [to_um $block $y0]) ([to_um $block $x1] [to_um $block $y1])"
}

# Outline. Only the east edge may move.
set old_die [$base getDieArea]
set new_die [$narrow getDieArea]
foreach {edge getter} {west xMin south yMin north yMax} {
  if {[$old_die $getter] != [$new_die $getter]} {
    fail "the $edge edge of the die moved from [to_um $base [$old_die $getter]] to [to_um $narrow [$new_die $getter]] um"
  }
}
set shift [expr {[$old_die xMax] - [$new_die xMax]}]
puts "check-pins: die [to_um $base [$old_die dx]] um wide in the base, [to_um $narrow [$new_die dx]] um in the narrow, east edge [to_um $base $shift] um further west"

set counts {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base_pins] [dict keys $narrow_pins]]]] {
  if {![dict exists $narrow_pins $name]} {
    fail "$name is missing from the narrow database"
    continue
  }
  if {![dict exists $base_pins $name]} {
    fail "$name is only in the narrow database"
    continue
  }
  set old [dict get $base_pins $name]
  set new [dict get $narrow_pins $name]
  foreach key {direction use edge} {
    if {[dict get $old $key] ne [dict get $new $key]} {
      fail "$name $key [dict get $old $key] in the base, [dict get $new $key] in the narrow"
    }
  }
  set edge [dict get $old edge]
  dict incr counts $edge

  # The supply straps follow the grid of each outline, so only their
  # layers are held
  if {[dict get $old use] in {power ground}} {
    set old_layers [lsort -unique [lmap shape [dict get $old shapes] {lindex $shape 0}]]
    set new_layers [lsort -unique [lmap shape [dict get $new shapes] {lindex $shape 0}]]
    if {$old_layers ne $new_layers} {
      fail "supply pin $name on $old_layers in the base, $new_layers in the narrow"
    }
    puts "check-pins: supply pin $name on $new_layers, [llength [dict get $old shapes]] shapes in the base and [llength [dict get $new shapes]] in the narrow, not compared"
    continue
  }

  set old_shapes [dict get $old shapes]
  set new_shapes [dict get $new shapes]
  if {[llength $old_shapes] != [llength $new_shapes]} {
    fail "$name has [llength $old_shapes] shapes in the base, [llength $new_shapes] in the narrow"
    continue
  }
  foreach old_shape $old_shapes new_shape $new_shapes {
    lassign $old_shape layer x0 y0 x1 y1
    if {$edge eq "east"} {
      set expected [list $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]
    } else {
      set expected $old_shape
    }
    if {$new_shape ne $expected} {
      fail "$edge pin $name at [place $narrow $new_shape], expected [place $base $expected]"
    }
  }
  if {[dict get $old order] ne [dict get $new order]} {
    fail "$edge pin $name is number [dict values [dict get $new order]] along its edge, [dict values [dict get $old order]] in the base"
  }
}

if {$failures} {
  puts "check-pins: FAIL, [expr {$failures == 1 ? "one difference" : "$failures differences"}]"
  exit 1
}
set summary [lmap edge {west north south east} {
  expr {[dict exists $counts $edge] ? "[dict get $counts $edge] $edge" : "0 $edge"}
}]
puts "check-pins: PASS, [join $summary {, }] pins. West, north and south pins in place, east pins in order at their heights and [to_um $base $shift] um west with the edge."
