# Spare clusters of a final database against the list that the spare
# stage wrote

set path $::env(CHECK_DB)
set list_path $::env(SPARES_LIST)
set chain_path $::env(SCAN_CHAINS)
set logic_limit $::env(SPARE_DISTANCE_UM)
set control_limit [expr {$logic_limit / 2.0}]
set used_names [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]

proc fail {message} {
  puts "check-spares: FAIL, $message"
  exit 1
}

foreach file [list $path $list_path $chain_path] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_db $path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Contents of every cluster
set contents {
  tiehi TIEHIx1 tielo TIELOx1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  and2 AND2x2 or2 OR2x2 and3 AND3x1 or3 OR3x1 oa21 OA21x2 oai21 OAI21x1 ao22 AO22x1
  xor2 XOR2x1 xnor2 XNOR2x1 buf BUFx4f flop SDFHx1
}

# Clusters and their tiles
set clusters {}
set list [open $list_path]
while {[gets $list line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 8} {
    fail "unparsed line in $list_path: $line"
  }
  lassign $line name kind cx cy x0 y0 x1 y1
  if {$kind ni {logic control}} {
    fail "unknown kind $kind in $list_path: $line"
  }
  lappend clusters $name
  set tile($name) [list $kind $x0 $y0 $x1 $y1]
}
close $list
if {[llength $clusters] == 0} {
  fail "no cluster in $list_path"
}

# Flops on the chains
set chained [dict create]
set chains [open $chain_path]
while {[gets $chains line] >= 0} {
  set word [string trim $line]
  if {$word ne "" && ![string match chain* $word] && ![string match #* $word]} {
    dict set chained $word 1
  }
}
close $chains

# Each cluster's cells, ties, loads and place
set spare_count 0
set spare_area 0.0
set by_type [dict create]
foreach name $clusters {
  set xs {}
  set ys {}
  foreach {suffix cell} $contents {
    set inst [$block findInst ${name}_$suffix]
    if {$inst eq "NULL"} {
      fail "$name has no ${name}_$suffix"
    }
    set master [[$inst getMaster] getName]
    if {$master ne "${cell}_ASAP7_75t_L"} {
      fail "${name}_$suffix is $master, not ${cell}_ASAP7_75t_L"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "${name}_$suffix is not placed"
    }
    incr spare_count
    dict incr by_type $cell
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[dict exists $chained [$inst getName]]} {
      fail "${name}_$suffix is on a scan chain"
    }
    if {$suffix ne "flop" && $suffix ni {tiehi tielo} && ![$inst isDoNotTouch]} {
      fail "${name}_$suffix is not dont_touch"
    }
    if {[lsearch -exact $used_names ${name}_$suffix] >= 0 || $suffix in {tiehi tielo}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "${name}_$suffix/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "$pin is open, not tied"
        }
        if {[$net getSigType] eq "CLOCK"} {
          fail "$pin is on the clock net [$net getName]"
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
        if {[llength [$net getBTerms]] > 0 || $drivers ni [list ${name}_tiehi ${name}_tielo]} {
          fail "$pin is on [$net getName], driven by [join $drivers ,], not on a tie of $name"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        fail "$pin drives [$net getName], which has loads"
      }
    }
  }
  set centre_x($name) [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y($name) [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Nothing else is named as a spare
set named 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr named
  }
}
if {$named != $spare_count} {
  fail "$named cells named spare_*, but the clusters of $list_path hold $spare_count"
}

# Distance from every other standard cell to the nearest cluster, against
# the limit of the tile that holds it
set worst_logic 0.0
set worst_control 0.0
set worst_logic_cell ""
set worst_control_cell ""
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  set in_control 0
  foreach name $clusters {
    set distance [expr {hypot($x - $centre_x($name), $y - $centre_y($name))}]
    if {$distance < $nearest} {
      set nearest $distance
    }
    lassign $tile($name) kind x0 y0 x1 y1
    if {$kind eq "control" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set in_control 1
    }
  }
  if {$in_control && $nearest > $worst_control} {
    set worst_control $nearest
    set worst_control_cell [$inst getName]
  } elseif {!$in_control && $nearest > $worst_logic} {
    set worst_logic $nearest
    set worst_logic_cell [$inst getName]
  }
}

set types {}
dict for {cell count} $by_type {
  lappend types "$count $cell"
}
puts "check-spares: $path, [llength $clusters] clusters from $list_path, $spare_count spare cells ([join $types {, }])"
puts [format "check-spares: worst distance %.1f um over the logic (%s, limit %.1f), %.1f um over the control logic (%s, limit %.1f), %d cells" \
  $worst_logic $worst_logic_cell $logic_limit $worst_control $worst_control_cell $control_limit $cells]
set core [$block getCoreArea]
puts [format "check-spares: spare cells %.1f um2, %.2f%% of the core" $spare_area [expr {100.0 * $spare_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
if {$used_names ne ""} {
  puts "check-spares: [llength $used_names] spares named as used, whose pins are not held to the ties: [join $used_names { }]"
}
if {$worst_logic > $logic_limit} {
  fail [format "a cell is %.1f um from the nearest cluster, over the limit of %.1f um" $worst_logic $logic_limit]
}
if {$worst_control > $control_limit} {
  fail [format "a control cell is %.1f um from the nearest cluster, over the limit of %.1f um" $worst_control $control_limit]
}
puts "check-spares: PASS"
