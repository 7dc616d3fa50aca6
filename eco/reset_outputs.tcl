# Reset masks of upd_ready, alw_valid, apb_pready and irq, in spare gates
# of the tapeout database: a change to the metal layers alone

source flow/open.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set eco_out $::env(OUT)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc eco_error {message} {
  error "eco: $message"
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    eco_error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells and places before the change, fill included
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The true and inverted nets of each synchronised reset. From the reset
# flop's QN the tree is followed through buffers and inverters only.
proc reset_nets {block flop_name} {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    eco_error "no reset flop $flop_name"
  }
  set start [[$flop findITerm QN] getNet]
  set nets [dict create [$start getName] 0]
  set queue [list $start 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [master_of $iterm]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      set next [$out getNet]
      if {$next eq "NULL" || [dict exists $nets [$next getName]]} {
        continue
      }
      set polarity [expr {$inverted ^ $flip}]
      dict set nets [$next getName] $polarity
      lappend queue $next $polarity
    }
  }

  # QN is the inverted reset, so polarity 1 is the reset itself
  set true_nets {}
  dict for {name polarity} $nets {
    if {$polarity == 1} {
      lappend true_nets [$block findNet $name]
    }
  }
  return $true_nets
}

# Output ports, their registers and the reset of each domain
#   port        register                   reset flop
set outputs {
  upd_ready   {upd_ready$_SDFF_PP0_}     {core_reset$_DFF_P_}
  alw_valid   {alw_valid$_SDFFCE_PP0P_}  {core_reset$_DFF_P_}
  apb_pready  {apb_pready$_SDFF_PP0_}    {u_apb_bridge.preset$_DFF_P_}
  irq         {irq$_SDFF_PP0_}           {u_apb_bridge.preset$_DFF_P_}
}
foreach flop {{core_reset$_DFF_P_} {u_apb_bridge.preset$_DFF_P_}} {
  set resets($flop) [reset_nets $block $flop]
  puts "eco: $flop drives [llength $resets($flop)] nets of the reset's own polarity"
}

# Each port's buffer input is the register's output, reached from QN
# through one inverter and buffers, which the walk proves
proc register_nets {block port flop_name} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer_pin [driver_of $port_net]
  if {![regexp {^BUF} [master_of $buffer_pin]]} {
    eco_error "$port is driven by [master_of $buffer_pin], not a buffer"
  }
  set buffer [$buffer_pin getInst]
  set input [$buffer findITerm A]
  set value [$input getNet]
  set inverted 0
  set net $value
  set trail {}
  while 1 {
    set driver [driver_of $net]
    set inst [$driver getInst]
    lappend trail "[$inst getName]/[[$driver getMTerm] getName]"
    if {[$inst getName] eq $flop_name} {
      if {[[$driver getMTerm] getName] ne "QN" || $inverted != 1} {
        eco_error "$port reaches $flop_name through [join $trail { < }] with the wrong sense"
      }
      break
    }
    set master [master_of $driver]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } else {
      eco_error "$port reaches [$inst getName] ($master) on its way to $flop_name"
    }
    set net [[$inst findITerm A] getNet]
  }
  puts "eco: $port: [join $trail { < }]"
  return [list $buffer $input $value]
}

# Spare clusters with their inverters and NOR2 gates
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(inv|nor2)_\d$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] != 48} {
  eco_error "[dict size $clusters] spare clusters, not 48"
}

report_scene_slack
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/route_layers.tcl
global_route -start_incremental

# A spare cell's inputs leave the cluster's tie
proc free_inputs {spare touched_name} {
  upvar $touched_name touched
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set old [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $old eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      eco_error "[$spare getName]/[[$iterm getMTerm] getName] drives [$old getName]"
    }
    if {![string match spare_*_high [$old getName]]} {
      eco_error "[$spare getName]/[[$iterm getMTerm] getName] is on [$old getName], not its tie"
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
}

# Each mask is a spare inverter of the value that the port buffer took,
# and a spare NOR2 of that and the reset, both from the nearest cluster
# with one of each free. The register's own output keeps its loads.
set touched {}
set used {}
foreach {port flop reset_flop} $outputs {
  lassign [register_nets $block $port $flop] buffer input value
  set place [centre $buffer]

  set best {}
  dict for {cluster cells} $clusters {
    set inverter {}
    set nor {}
    foreach cell [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
      if {[lsearch -exact $used [$cell getName]] >= 0} {
        continue
      }
      if {[string match *_inv_* [$cell getName]] && $inverter eq {}} {
        set inverter $cell
      }
      if {[string match *_nor2_* [$cell getName]] && $nor eq {}} {
        set nor $cell
      }
    }
    if {$inverter eq {} || $nor eq {}} {
      continue
    }
    set gap [distance $place [centre $nor]]
    if {$best eq {} || $gap < [lindex $best 2]} {
      set best [list $inverter $nor $gap]
    }
  }
  lassign $best inverter nor
  lappend used [$inverter getName] [$nor getName]

  set spare_place [centre $nor]
  set best {}
  foreach net $resets($reset_flop) {
    foreach iterm [$net getITerms] {
      set gap [distance $spare_place [centre [$iterm getInst]]]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  set reset [lindex $best 0]

  free_inputs $inverter touched
  free_inputs $nor touched
  set inverted [odb::dbNet_create $block eco_${port}_n]
  set mask [odb::dbNet_create $block eco_${port}_mask]
  [$inverter findITerm A] connect $value
  [$inverter findITerm Y] connect $inverted
  [$nor findITerm A] connect $inverted
  [$nor findITerm B] connect $reset
  [$nor findITerm Y] connect $mask
  $input disconnect
  $input connect $mask
  $inverter setDoNotTouch 1
  $nor setDoNotTouch 1
  foreach net [list $value $inverted $reset $mask] {
    dict set touched [$net getName] $net
  }
  puts [format "eco: %-10s %s and %s (%.1f um from %s), NOR2 of NOT %s and %s (%s) into %s" $port \
    [$inverter getName] [$nor getName] [expr {[distance $place $spare_place] / $dbu}] [$buffer getName] \
    [$value getName] [$reset getName] [[[driver_of $reset] getInst] getName] [$mask getName]]
}

# Every cell keeps its master and place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    eco_error "$name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    eco_error "$name was changed"
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  eco_error "cells were removed"
}

# Only the nets whose pins changed are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used] spares used: [join $used { }]"
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $eco_out/6_1_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 8 -verbose 1
global_connect
write_db $eco_out/6_1_eco.odb

set file [open $eco_out/spares_used.txt w]
puts $file [join $used \n]
close $file

# Scan chains are unchanged
file copy -force $::env(ECO_CHAINS_IN) $eco_out/scan_chains.txt
