# INT_STATUS and INT_ENABLE bit 6 (ABORTED) on the narrow outline's final database

source flow/open.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set eco_out $::env(OUT)

# Nets of the frozen netlist that the new logic reads. Each is checked
# against its driver, so that the script stops on any other database.
#   net          driver cell/pin          master         value
set taps {
  write_status   _10781_ _27751_/Y       OR3x1_ASAP7_75t_L  "not (write now, INT_STATUS, strobe 0)"
  write_enable   _10458_ _27393_/Y       OR3x1_ASAP7_75t_L  "not (write now, INT_ENABLE, strobe 0)"
  select_status  _10780_ _27750_/Y       NAND2x1_ASAP7_75t_L "not INT_STATUS address"
  select_enable  _10455_ _27390_/Y       NAND2x1_ASAP7_75t_L "not INT_ENABLE address"
  read_idle      _14652_ _32488_/Y       NAND2x1_ASAP7_75t_L "not (read, state IDLE)"
  valid_n        _04224_ {access_valid$_SDFF_PP0_/QN} SDFHx1_ASAP7_75t_L "not access_valid"
  wdata6_n       _01994_ {access_wdata\[6\]$_DFF_P_/QN} SDFHx1_ASAP7_75t_L "not access_wdata[6]"
  busy_previous_n _01285_ {u_apb_regs.busy_previous$_SDFF_PP0_/QN} SDFHx1_ASAP7_75t_L "not busy_previous"
  sweep_busy     _10769_ _27738_/Y       OR2x2_ASAP7_75t_L  "sweep_busy"
  aborted_n      _01055_ {aborted$_SDFFCE_PP0P_/QN} SDFHx1_ASAP7_75t_L "not STATUS.ABORTED"
  reset          net4209 place4209/Y     BUFx10_ASAP7_75t_L "core_reset"
  read_data6     _15969_ _34038_/Y       OA211x2_ASAP7_75t_L "next access_rdata[6]"
  irq_next       _05901_ _38285_/Y       AND2x2_ASAP7_75t_L "next irq_level"
  chain_in       _01066_ {u_apb_regs.int_enable\[1\]$_SDFFCE_PP0P_/QN} SDFHx1_ASAP7_75t_L "scan chain 2"
}
foreach {role name pin master meaning} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name ($meaning) is not in [file tail $::env(ECO_START)]"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$iterm getInst] getMaster]
    }
  }
  if {[llength $drivers] != 2 || [lindex $drivers 0] ne $pin || [[lindex $drivers 1] getName] ne $master} {
    error "eco: net $name ($meaning) is driven by [lindex $drivers 0], not $pin ($master)"
  }
  set tap($role) $net
}

# The new flops join the clock leaf, the scan-enable leaf and the chain of
# INT_STATUS[0], which is placed among them
set neighbour [$block findInst {u_apb_regs.int_status\[0\]$_SDFF_PP0_}]
set leaf_clock [[$neighbour findITerm CLK] getNet]
set leaf_enable [[$neighbour findITerm SE] getNet]
if {[[$neighbour findITerm SI] getNet] ne $tap(chain_in)} {
  error "eco: INT_STATUS\[0\] does not follow INT_ENABLE\[1\] on its chain"
}
set tap(clock) $leaf_clock
set tap(scan_enable) $leaf_enable

# Cells and places before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_scene_slack

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_layers.tcl
global_route -start_incremental

# New cells: name, master, then pin and net pairs. A net that is not a tap
# is new. The flops carry the names that synthesis gives the patched RTL.
set status_flop {u_apb_regs.int_status\[6\]$_SDFF_PP0_}
set enable_flop {u_apb_regs.int_enable\[6\]$_SDFFCE_PP0P_}
set cells [list \
  $status_flop SDFHx1_ASAP7_75t_L {CLK clock D eco_status_next SE scan_enable SI chain_in QN eco_status_n} \
  $enable_flop SDFHx1_ASAP7_75t_L {CLK clock D eco_enable_next SE scan_enable SI eco_status_n QN eco_enable_n} \
  eco_status_clear NOR2x1_ASAP7_75t_L {A write_status B wdata6_n Y eco_status_clear} \
  eco_status_kept OR2x2_ASAP7_75t_L {A eco_status_n B eco_status_clear Y eco_status_lost} \
  eco_abort OR3x1_ASAP7_75t_L {A busy_previous_n B sweep_busy C aborted_n Y eco_abort_n} \
  eco_status_set AOI21x1_ASAP7_75t_L {A1 eco_status_lost A2 eco_abort_n B reset Y eco_status_next} \
  eco_enable_write OR2x2_ASAP7_75t_L {A write_enable B wdata6_n Y eco_enable_write_n} \
  eco_enable_value INVx1_ASAP7_75t_L {A eco_enable_n Y eco_enable} \
  eco_enable_hold NAND2x1_ASAP7_75t_L {A write_enable B eco_enable Y eco_enable_hold_n} \
  eco_enable_set AOI21x1_ASAP7_75t_L {A1 eco_enable_write_n A2 eco_enable_hold_n B reset Y eco_enable_next} \
  eco_irq_source NOR3x1_ASAP7_75t_L {A reset B eco_status_n C eco_enable_n Y eco_irq_source} \
  eco_irq OR2x2_ASAP7_75t_L {A irq_next B eco_irq_source Y eco_irq_next} \
  eco_read_access NOR2x1_ASAP7_75t_L {A read_idle B valid_n Y eco_read_access} \
  eco_read_status NOR2x1_ASAP7_75t_L {A select_status B eco_status_n Y eco_read_status} \
  eco_read_enable NOR2x1_ASAP7_75t_L {A select_enable B eco_enable_n Y eco_read_enable} \
  eco_read_any OAI21x1_ASAP7_75t_L {A1 eco_read_status A2 eco_read_enable B eco_read_access Y eco_read_n} \
  eco_read_bit NOR2x1_ASAP7_75t_L {A eco_read_n B reset Y eco_read_bit} \
  eco_read OR2x2_ASAP7_75t_L {A read_data6 B eco_read_bit Y eco_read_next} \
]

set db [ord::get_db]
set new_insts {}
foreach {name master pins} $cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_insts $inst
}
foreach {name master pins} $cells {
  set inst [$block findInst $name]
  foreach {pin role} $pins {
    if {[info exists tap($role)]} {
      set net $tap($role)
    } else {
      set net [$block findNet $role]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $role]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}

# The flops that took the old nets now take the new ones: INT_STATUS[0]
# follows the new flops on the chain
set rdata [$block findInst {access_rdata\[6\]$_SDFF_PP0_}]
set irq [$block findInst {irq_level$_SDFF_PP0_}]
foreach {inst pin net} [list $rdata D eco_read_next $irq D eco_irq_next $neighbour SI eco_enable_n] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}
global_connect

# Each new cell starts at the middle of the cells that it reaches on
# small nets, in the order listed, and is then legalised with every old
# cell locked
proc middle_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED LOCKED FIRM}} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach inst $new_insts {
  set place [middle_of $inst]
  if {$place eq {}} {
    set box [$neighbour getBBox]
    set place [list [$box xMin] [$box yMin]]
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "eco: %-40s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Hold on the new paths, on the old nets' extracted parasitics. Every old
# cell and net is kept as it is, so that repair can only buffer new nets.
# The old endpoints under the 8 ps margin (4.9 ps at the fast corner) stay
# as they are, and the resizer says so (RSZ-0064). The spare gates are
# dont_touch already and stay so.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend kept $inst
  }
}
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set new_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    lappend kept $net
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay min -group_path_count 4 -format end
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -group_path_count 4 -format end
repair_timing -hold -hold_margin 8 -setup_margin 0
foreach object $kept {
  $object setDoNotTouch 0
}

# Every net on a new or moved cell loses its wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name]} {
    puts "eco: $name was changed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $new_insts] cells added, [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $eco_out/6_1_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 8 -verbose 1

set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt_tag($flavour) FILLERxp5_ASAP7_75t_$vt_tag($flavour)
}
filler_placement $fillers
check_placement
global_connect
write_db $eco_out/6_1_eco.odb

# Chain 2 gets the two flops ahead of INT_STATUS[0]
set chains [open $::env(ECO_CHAINS_IN)]
set text [read $chains]
close $chains
set out_lines {}
set chain -1
set inserted 0
foreach line [split [string trimright $text \n] \n] {
  lappend out_lines $line
  if {[regexp {^chain (\d+) } $line -> chain]} {
    continue
  }
  if {[string trim $line] eq {u_apb_regs.int_enable\[1\]$_SDFFCE_PP0P_}} {
    lappend out_lines {  u_apb_regs.int_status\[6\]$_SDFF_PP0_} {  u_apb_regs.int_enable\[6\]$_SDFFCE_PP0P_}
    set grown $chain
    incr inserted
  }
}
if {$inserted != 1} {
  error "eco: INT_ENABLE\[1\] is on $inserted chains of $::env(ECO_CHAINS_IN)"
}
set chains [open $eco_out/scan_chains.txt w]
foreach line $out_lines {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length] && $number == $grown} {
    set line "chain $number clock $clock length [expr {$length + 2}]"
  }
  puts $chains $line
}
close $chains
