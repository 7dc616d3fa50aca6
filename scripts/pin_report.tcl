# Pins of the base and narrow final databases side by side, one row for
# each pin shape, as CSV
# Usage: PINS_BASE=A.odb PINS_NARROW=B.odb PIN_REPORT=pins.csv openroad -exit -no_init scripts/pin_report.tcl

source flow/views_pins.tcl

set base [open_pin_database $::env(PINS_BASE)]
set narrow [open_pin_database $::env(PINS_NARROW)]
set base_pins [block_pins $base]
set narrow_pins [block_pins $narrow]
set shift [expr {[[$base getDieArea] xMax] - [[$narrow getDieArea] xMax]}]

proc shape_columns {block pins name index} {
  if {![dict exists $pins $name] || $index >= [llength [dict get $pins $name shapes]]} {
    return {{} {} {} {} {}}
  }
  lassign [lindex [dict get $pins $name shapes] $index] layer x0 y0 x1 y1
  return [list [dict get $pins $name edge] $layer \
    [to_um $block [expr {($x0 + $x1) / 2.0}]] [to_um $block [expr {($y0 + $y1) / 2.0}]] \
    [dict get $pins $name order $index]]
}

# Rows in base order: edge, then place along it, then pins only in the
# narrow database
set rows {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base_pins] [dict keys $narrow_pins]]]] {
  set pins [expr {[dict exists $base_pins $name] ? $base_pins : $narrow_pins}]
  set edge [dict get $pins $name edge]
  set rank [lsearch {west north east south area none} $edge]
  set count [llength [dict get $pins $name shapes]]
  if {[dict exists $narrow_pins $name]} {
    set count [expr {max($count, [llength [dict get $narrow_pins $name shapes]])}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set order [expr {[dict exists $pins $name order $index] ? [dict get $pins $name order $index] : 0}]
    lappend rows [list $rank $order $name $index]
  }
}

set out [open $::env(PIN_REPORT) w]
puts $out "pin,direction,base_edge,base_layer,base_x_um,base_y_um,base_order,narrow_edge,narrow_layer,narrow_x_um,narrow_y_um,narrow_order,moved"
set counts {}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row rank order name index
  set before [shape_columns $base $base_pins $name $index]
  set after [shape_columns $narrow $narrow_pins $name $index]
  set old [expr {[dict exists $base_pins $name] ? [lindex [dict get $base_pins $name shapes] $index] : ""}]
  set new [expr {[dict exists $narrow_pins $name] ? [lindex [dict get $narrow_pins $name shapes] $index] : ""}]
  lassign $old layer x0 y0 x1 y1
  if {$old eq ""} {
    set moved "only in narrow"
  } elseif {$new eq ""} {
    set moved "only in base"
  } elseif {$old eq $new} {
    set moved no
  } elseif {[lindex $before 0] eq "east" && [lindex $after 0] eq "east" \
    && $new eq [list $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]} {
    set moved "with east edge"
  } else {
    set moved yes
  }
  dict incr counts $moved
  set direction [dict get [expr {[dict exists $base_pins $name] ? $base_pins : $narrow_pins}] $name direction]
  puts $out [join [concat [list $name $direction] $before $after [list $moved]] ,]
}
close $out

puts "pin report: $::env(PIN_REPORT), base $::env(PINS_BASE), narrow $::env(PINS_NARROW)"
puts "pin report: east edge [to_um $base $shift] um further west in the narrow database"
dict for {moved count} $counts {
  puts "pin report: moved $moved, $count shapes"
}
