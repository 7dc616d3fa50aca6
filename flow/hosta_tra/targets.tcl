# Hosta-TRA floorplan and scan targets, checked on the placed database

set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline: 1.5 to 1, and 51% of the core for the scan netlist's cells and
# the macros, as the floorplan has them before taps
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.015} {
  fail [format "core aspect %.3f, not 1.5" $aspect]
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out/2_floorplan.odb
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilisation [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "starting utilisation %.2f%%" $utilisation]
if {$utilisation < 50.0 || $utilisation > 51.0} {
  fail [format "starting utilisation %.2f%%, not 51%%" $utilisation]
}

# Macros: flow table and sum banks with pins west, parameter banks with
# pins east, four flow-table macros and one of each bank on each edge,
# each within one M4 track of the core's edge
foreach {pattern pins_west} {*u_flow_table* 1 *u_sum_banks* 1 *u_param_banks* 0} {
  set south 0
  set north 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set orient [$inst getOrient]
    if {($orient in {R0 MX}) != $pins_west} {
      fail "[$inst getName] is $orient, so its pins face the wrong way"
    }
    set box [$inst getBBox]
    set track [expr {0.048 * [$block getDbUnitsPerMicron]}]
    if {[$box yMin] - [$core yMin] < $track} {
      incr south
    } elseif {[$core yMax] - [$box yMax] < $track} {
      incr north
    } else {
      fail "[$inst getName] is on neither the north nor the south edge"
    }
  }
  if {$south != $north} {
    fail "$pattern: $south macros on the south edge and $north on the north"
  }
}

# Keep-outs: no row reaches into a macro's channel or halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMin] < [$box xMax] + 2999 && [$span xMax] > [$box xMin] - 2999 && [$span yMin] < [$box yMax] + 2159 && [$span yMax] > [$box yMin] - 2159} {
      fail "a row at y [um [$span yMin]] um reaches into the keep-out of [$inst getName]"
      break
    }
  }
}

# Pins: updates west and allowances east, both in the middle band; the
# rest north in the west 70% of the die. Signals stay on M4 and M5.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer"
      }
      if {[string match upd_* $name]} {
        set side [expr {[$box xMin] == [$die xMin] ? "west" : ""}]
        set wanted west
      } elseif {[string match alw_* $name]} {
        set side [expr {[$box xMax] == [$die xMax] ? "east" : ""}]
        set wanted east
      } else {
        set side [expr {[$box yMax] == [$die yMax] && [$box xMax] <= 0.7 * [$die xMax] ? "north" : ""}]
        set wanted north
      }
      if {$side ne $wanted} {
        fail "pin $name is not on the $wanted edge where it belongs"
      }
    }
  }
}

# Scan: every scan flop in one chain of one clock, chains ending at their
# ports
set chained 0
for {set number 0} {$number < [llength $scan_chain_clocks]} {incr number} {
  set net [[$block findBTerm scan_in\[$number\]] getNet]
  set clocks {}
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend clocks [clock_root [$next findITerm CLK]]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$number]
  if {$gate eq "NULL" || [[$gate findITerm B] getNet] ne $net || [[[$gate findITerm Y] getNet] getBTerms] ne [$block findBTerm scan_out\[$number\]]} {
    fail "chain $number does not end at scan_out\[$number\]"
  }
  if {[lsort -unique $clocks] ne [list [lindex $scan_chain_clocks $number]]} {
    fail "chain $number runs on [lsort -unique $clocks]"
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
puts "scan: $scan_flops flops on [llength $scan_chain_clocks] chains"
