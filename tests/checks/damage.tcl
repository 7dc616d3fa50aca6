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
    # Every third logic cell on its SLVT twin. Spare gates are dont_touch
    # and keep their masters.
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_L$} [$master getName] _SL twin_name]} {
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
    # same clock power to the idle window as to full load. On a routed
    # database 2,000 of them took idle power only to 11.7%, so there are
    # 6,000.
    set root_gate NULL
    foreach inst [$block getInsts] {
      if {[string match ICGx4* [[$inst getMaster] getName]]} {
        set root_gate $inst
      }
    }
    set clock [[$root_gate findITerm CLK] getNet]
    set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
    for {set index 0} {$index < 6000} {incr index} {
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
  spare_cluster {
    # Every cell and tie net of one spare cluster removed
    set count 0
    foreach inst [$block getInsts] {
      if {[string match spare_10_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr count
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_10_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    if {$count == 0} {
      error "no cluster spare_10"
    }
    puts "cluster spare_10 removed ($count cells)"
  }
  spare_tie {
    # One spare input cut from its tie
    set inst [$block findInst spare_20_nand2_0]
    if {$inst eq "NULL"} {
      error "no spare_20_nand2_0"
    }
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    $inst setDoNotTouch 1
    puts "input A of spare_20_nand2_0 cut from its tie"
  }
  clock_branch {
    # The damaged branch is the leaf buffer of clk that drives the most
    # registers, so the fault finds it in any layout
    source scripts/clock_network.tcl
    set leaf NULL
    set most 0
    foreach name [dict get [clock_network clk] tree] {
      set inst [$block findInst [file dirname $name]]
      if {[file tail $name] ne "Y" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set registers 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers > $most} {
        set leaf $inst
        set most $registers
      }
    }
    if {$leaf eq "NULL"} {
      error "no leaf clock buffer"
    }
    # Three hold buffers ahead of the leaf buffer's input, some 70 ps each
    # at the slow corner. The leaf's own net keeps its routing, and the
    # chain's short nets have none.
    set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]
    set input [$leaf findITerm A]
    set net [$input getNet]
    $input disconnect
    set stages 3
    for {set index 0} {$index < $stages} {incr index} {
      set stage [odb::dbInst_create $block $delay_master damage_delay_$index]
      $stage setLocation {*}[$leaf getLocation]
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $net
      set net [odb::dbNet_create $block damage_delay_net_$index]
      $net setSigType CLOCK
      [$stage findITerm Y] connect $net
    }
    $input connect $net
    puts "$stages [$delay_master getName] ahead of [$leaf getName] ($most registers)"
  }
  clock_leaf {
    # The leaf buffer of clk with the most registers, down to the weakest
    # buffer of the kit. A BUFx2 still drove its 20 registers under 80 ps.
    source scripts/clock_network.tcl
    set leaf NULL
    set most 0
    foreach name [dict get [clock_network clk] tree] {
      set inst [$block findInst [file dirname $name]]
      if {[file tail $name] ne "Y" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set registers 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers > $most} {
        set leaf $inst
        set most $registers
      }
    }
    if {$leaf eq "NULL"} {
      error "no leaf clock buffer"
    }
    set from [[$leaf getMaster] getName]
    $leaf swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
    puts "[$leaf getName] ($most registers) from $from to HB1xp67_ASAP7_75t_L"
  }
  default {
    error "no damage named $kind"
  }
}

write_db $::env(DEST)
puts "$kind damage written to $::env(DEST)"
