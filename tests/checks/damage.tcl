# Damaged copies of a database, for showing that the project checks fail

set kind $::env(DAMAGE)
read_db $::env(SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

switch $kind {
  utilisation {
    # Core a tenth lower, as if the outline had shrunk under the netlist
    set core [$block getCoreArea]
    set top [expr {[$core yMax] - [$core dy] / 10}]
    $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $top]
  }
  slvt {
    # Every third logic cell on its SLVT twin
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _SL twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $twin
      }
    }
  }
  free_running {
    # Toggle flops on the ungated core clock, with no load, which add the
    # same clock power to the idle window as to full load
    set root_gate NULL
    foreach inst [$block getInsts] {
      if {[string match ICGx4* [[$inst getMaster] getName]]} {
        set root_gate $inst
      }
    }
    set clock [[$root_gate findITerm CLK] getNet]
    set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
    for {set index 0} {$index < 2000} {incr index} {
      set flop [odb::dbInst_create $block $flop_master damage_toggle_$index]
      set toggle [odb::dbNet_create $block damage_toggle_net_$index]
      [$flop findITerm CLK] connect $clock
      [$flop findITerm D] connect $toggle
      [$flop findITerm QN] connect $toggle
      $flop setLocation {*}[$root_gate getLocation]
      $flop setPlacementStatus PLACED
    }
  }
  scan {
    # One scan connection cut, halfway along chain 3 as the flow stitched it
    set chains [open $::env(SCAN_CHAINS)]
    set chain ""
    set stage 0
    set flop NULL
    while {[gets $chains line] >= 0} {
      if {[regexp {^chain (\d+)} $line -> chain]} {
        continue
      }
      if {$chain == 3 && [incr stage] == 270} {
        set flop [$block findInst [string trim $line]]
      }
    }
    close $chains
    if {$flop eq "NULL"} {
      error "no flop 270 on chain 3"
    }
    [$flop findITerm SI] disconnect
    puts "scan input of [$flop getName] cut"
  }
  clock_skew {
    # A tenth of the clock sinks moved from their tree buffers back to the
    # clock port's net, which gives them the earliest arrival
    set root [[$block findBTerm clk] getNet]
    set count 0
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[incr count] % 10 == 0} {
        $clock disconnect
        $clock connect $root
      }
    }
  }
  default {
    error "no damage named $kind"
  }
}

write_db $::env(DEST)
puts "$kind damage written to $::env(DEST)"
