# Scan chains by location

# SDFH and SDFL have only QN, so every stage of a chain inverts. Each
# scan_out is gated by scan_en, which keeps the port low in functional
# mode.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source flow/netlist.tcl

# Serpentine order through bands of 10 um, downwards or upwards
proc serpentine {flops downwards} {
  set bands {}
  foreach flop $flops {
    lassign $flop x y
    dict lappend bands [expr {int($y / 10.0)}] $flop
  }
  set order {}
  set eastwards 1
  set keys [lsort -integer [dict keys $bands]]
  if {$downwards} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set band [lsort -real -index 0 [dict get $bands $key]]
    if {!$eastwards} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

# Scan flops by clock, with their places
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
foreach root [dict keys $by_clock] {
  if {$root ni $scan_chain_clocks} {
    error "[llength [dict get $by_clock $root]] scan flops on clock '$root', which has no chain"
  }
}

# Each clock's flops fall into equal vertical stripes, one a chain. A
# chain runs down the west half of its stripe and back up the east half,
# so it starts and ends near the north edge.
set chains {}
foreach root [lsort -unique $scan_chain_clocks] {
  set numbers [lsearch -all $scan_chain_clocks $root]
  set flops [lsort -real -index 0 [expr {[dict exists $by_clock $root] ? [dict get $by_clock $root] : {}}]]
  set count [llength $numbers]
  set total [llength $flops]
  foreach number $numbers index [lsearch -all $numbers *] {
    set stripe [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set west [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1]
    set east [serpentine [lrange $stripe $half end] 0]
    dict set chains $number [lmap flop [concat $west $east] { lindex $flop 2 }]
  }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN
# through an AND with scan_en to scan_out
set scan_enable [$block findNet $test_enable_port]
set and_master [$db findMaster AND2x2_ASAP7_75t_$primary_tag]
set report [open $out/scan_chains.txt w]
dict for {number flops} [lsort -stride 2 -integer -index 0 $chains] {
  set previous [[$block findBTerm scan_in\[$number\]] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low: remove that driver and any tie cell left
  # with no load
  set port_net [[$block findBTerm scan_out\[$number\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$number\] has a load inside the block"
    }
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set source [$input getNet]
        $input disconnect
        if {[llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
          set tie [[lindex [$source getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $source
        }
      }
    }
    odb::dbInst_destroy $driver
  }

  set gate [odb::dbInst_create $block $and_master scan_out_gate_$number]
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $port_net

  puts $report "chain $number clock [lindex $scan_chain_clocks $number] length [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $number: [lindex $scan_chain_clocks $number], [llength $flops] flops"
}
close $report
