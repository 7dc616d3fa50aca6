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
    set location [[[driver $net] getInst] getLocation]
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master clock_delay_${chain}_$index]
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

# Each macro gets a buffer beside its clock pin, fed from the net of its
# root gate's tree (never one behind a leaf gate, nor a delay chain) that
# brings its latency nearest to the registers' mean. A wire costs about 0.6 ps a micron.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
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
set index 0
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_cost 0
  foreach candidate $candidates($root) {
    lassign $candidate net found source_x source_y arrival
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 30.0 + 0.6 * $distance}]
    set cost [expr {abs($estimate - $target(clk)) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_estimate $estimate
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  incr index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s: from %s, %.1f um, estimate %.1f ps" $name [$best getName] $best_distance $best_estimate]
}
close $report

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_skew
source flow/clock_report.tcl
write_db $out/4_1_cts.odb
