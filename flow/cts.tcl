# Clock tree: root gates at the clock entry, a tree under each gate, and
# the macros hung on the register tree once it stands

source flow/open.tcl
read_db $out/3_2_place.odb
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Root gates a few rows under the clock pins, in the north gap. The three
# core gates share the clk entry and g_apb sits under pclk.
proc pin_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_height [expr {round(0.27 * $dbu)}]
set gate_y [expr {[$core yMax] - 4 * $row_height}]
set step [expr {round(1.5 * $dbu)}]
foreach {gate port offset} {g_upd clk -1 g_sum clk 0 g_sweep clk 1 g_apb pclk 0} {
  set inst [$block findInst $gate.u_icg]
  if {$inst eq "NULL"} {
    error "root gate $gate not found"
  }
  $inst setLocation [expr {[pin_x $port] + $offset * $step}] $gate_y
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder moves clock gates towards their sinks. The root gates
# then sat 57 um from the clock pin, behind three levels of the ungated
# registers' tree, so they are held in place.
foreach gate {g_upd g_sum g_sweep g_apb} {
  [$block findInst $gate.u_icg] setPlacementStatus FIRM
}

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their clock pins stay off the tree until it
# stands
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# LVT buffers, with clock wires on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# The tree builder also hangs the root gates three buffer levels down the
# ungated registers' tree, which put about 80 ps into every gated
# register's insertion delay. The clk gates go instead on one BUFx16f at
# the pin, beside them, which also drives the ungated tree, and they take
# the ICGx8DC to drive the long wire to their own trees. The port alone
# drove them with 180 ps of slew. Buffers left without loads are removed.
set port_net [[$block findBTerm clk] getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
foreach gate {g_upd g_sum g_sweep} {
  set inst [$block findInst $gate.u_icg]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
  $inst setPlacementStatus PLACED
  $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [pin_x clk] [expr {$gate_y - 2 * $row_height}]
$root_buffer setPlacementStatus PLACED
set clock_pin [[$block findInst g_apb.u_icg] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm pclk] getNet]
[$block findInst g_apb.u_icg] setPlacementStatus PLACED

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      puts "cts: [$inst getName] has no loads left, removed"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}
detailed_placement

# The tree builder's own delay chains overshot by 130 ps on the ungated
# registers, so it builds none. Instead, the registers on each leaf net
# that arrives early move to a chain of buffers hung on that net. The
# target of each clock is the mean latency of the registers behind leaf
# gates, which are most of them.
set_propagated_clock [all_clocks]

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

proc rise_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Every net of the tree, behind leaf gates too
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach source {clk pclk clk_upd clk_sum clk_sweep clk_apb} {
    lappend nets {*}[tree_nets [$block findNet $source]]
  }
  foreach inst [$block getInsts] {
    if {[string match ICGx1* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  return $nets
}

estimate_parasitics -placement
set report [open $out/clock_balance.txt w]
set leaf_pins {}
foreach inst [$block getInsts] {
  if {[string match ICGx1* [[$inst getMaster] getName]]} {
    set clock [clock_root [$inst findITerm CLK]]
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
      dict lappend leaf_pins $clock {*}[register_pins $net]
    }
  }
}
dict for {clock pins} $leaf_pins {
  set target($clock) [mean_arrival $pins]
  puts $report [format "%s: %d registers behind leaf gates, mean latency %.1f ps" $clock [llength $pins] $target($clock)]
}

# In the shift mode both clocks come from one source, so pclk's registers
# take the same target as clk's
set target(pclk) $target(clk)

# Two rounds, the second correcting the first's estimate of a buffer's
# delay
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain 0
foreach delay_step {24.0 20.0} {
  foreach net [clock_nets] {
    set pins [register_pins $net]
    if {![llength $pins]} {
      continue
    }
    set clock [clock_root [lindex $pins 0]]
    set mean [mean_arrival $pins]
    set count [expr {int(round(($target($clock) - $mean) / $delay_step))}]
    if {$count <= 0} {
      continue
    }
    puts $report [format "%s: %d registers, mean latency %.1f ps, %d delay buffers" [$net getName] [llength $pins] $mean $count]
    set source [[driver $net] getInst]
    set location [$source getLocation]

    # The last buffer takes over the leaf driver's load, so it gets the
    # driver's size. A BUFx4 there gave 76 ps of clock slew at TT.
    set last_master $delay_master
    if {[string match BUF* [[$source getMaster] getName]]} {
      set last_master [$source getMaster]
    }
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
      set master $delay_master
      if {$index == $count} {
        set master $last_master
      }
      set buffer [odb::dbInst_create $block $master clock_delay_${chain}_$index]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block clock_delay_${chain}_$index]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $previous
    }
    incr chain
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {clock pins} $leaf_pins {
  set latencies {}
  foreach net [clock_nets] {
    foreach iterm [register_pins $net] {
      if {[clock_root $iterm] eq $clock} {
        lappend latencies [rise_arrival $iterm]
      }
    }
  }
  set latencies [lsort -real $latencies]
  set sum 0.0
  foreach latency $latencies {
    set sum [expr {$sum + $latency}]
  }
  set target($clock) [expr {$sum / [llength $latencies]}]
  puts $report [format "%s: after the chains, latency %.1f to %.1f ps, mean %.1f ps" $clock \
    [lindex $latencies 0] [lindex $latencies end] $target($clock)]
}

# Each macro gets a BUFx12f beside the driver of a net of its root gate's
# tree (never one behind a leaf gate, nor a delay chain), which drives the
# wire to the clock pin. A BUFx4 beside the pin, at the end of a long
# input wire, gave 133 ps of slew there at SS. The net is the one that
# brings the macro's latency nearest to the registers' mean, by an
# estimate of 25 ps for the buffer and 0.4 ps a micron of wire, which is
# then corrected once by the measured latency.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach root [lsort -unique [dict values $macro_clocks]] {
  set candidates($root) {}
  foreach net [tree_nets [$block findNet $root]] {
    if {[string match clock_delay_* [$net getName]]} {
      continue
    }
    set source [driver $net]
    lappend candidates($root) [list $net {*}[$source getAvgXY] [rise_arrival $source]]
  }
}

proc best_candidate {candidates x y bias} {
  global dbu target
  set best ""
  foreach candidate $candidates {
    lassign $candidate net found source_x source_y arrival
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 25.0 + 0.4 * $distance + $bias}]
    set cost [expr {abs($estimate - $target(clk)) + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $source_x $source_y $estimate $distance]
    }
  }
  return $best
}

proc hang_macro {name buffer best} {
  global report
  lassign $best cost net source_x source_y estimate distance
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $source_x $source_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s: from %s, %.1f um, estimate %.1f ps" $name [$net getName] $distance $estimate]
}

set index 0
set macro_buffers {}
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best [best_candidate $candidates($root) $x $y 0.0]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  hang_macro $name $buffer $best
  dict set macro_buffers $name [list $buffer $x $y [lindex $best 4]]
}
detailed_placement
estimate_parasitics -placement

# Up to three corrections from the measured latency, each trying a net
# not yet tried with the latest error as the estimate's bias. The net
# that gave the latency nearest the target is kept.
proc macro_latency {name} {
  return [rise_arrival [[[ord::get_db_block] findInst $name] findITerm clk]]
}
dict for {name entry} $macro_buffers {
  lassign $entry buffer x y estimate
  set measured [macro_latency $name]
  set kept($name) [list [expr {abs($measured - $target(clk))}] [[$buffer findITerm A] getNet] {*}[$buffer getLocation]]
  set tried($name) [list [[$buffer findITerm A] getNet]]
  set bias($name) [expr {$measured - $estimate}]
  puts $report [format "%s: measured %.1f ps, target %.1f ps" $name $measured $target(clk)]
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  dict for {name entry} $macro_buffers {
    lassign $entry buffer x y
    if {[lindex $kept($name) 0] <= 5.0} {
      continue
    }
    set others {}
    foreach candidate $candidates([dict get $macro_clocks $name]) {
      if {[lindex $candidate 0] ni $tried($name)} {
        lappend others $candidate
      }
    }
    if {![llength $others]} {
      continue
    }
    set best [best_candidate $others $x $y $bias($name)]
    hang_macro $name $buffer $best
    lappend tried($name) [lindex $best 1]
    set expected($name) [lindex $best 4]
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {name entry} $macro_buffers {
    if {![info exists expected($name)]} {
      continue
    }
    lassign $entry buffer
    set measured [macro_latency $name]
    set bias($name) [expr {$measured - $expected($name)}]
    puts $report [format "%s: round %d, measured %.1f ps" $name $round $measured]
    if {abs($measured - $target(clk)) < [lindex $kept($name) 0]} {
      set kept($name) [list [expr {abs($measured - $target(clk))}] [[$buffer findITerm A] getNet] {*}[$buffer getLocation]]
    }
    unset expected($name)
  }
}

# The best net of each macro back in place
dict for {name entry} $macro_buffers {
  lassign $entry buffer
  lassign $kept($name) error net kept_x kept_y
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $kept_x $kept_y
  }
}
detailed_placement
estimate_parasitics -placement
dict for {name entry} $macro_buffers {
  puts $report [format "%s: latency %.1f ps from %s" $name [macro_latency $name] [[[lindex $entry 0] findITerm A] getNet] getName]]
}
close $report

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
source flow/clock_report.tcl
write_db $out/4_1_cts.odb
