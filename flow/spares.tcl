# Spare-cell clusters of the narrow outline, after its global placement

source flow/open.tcl
read_db $out/3_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cluster contents. Each input is tied to the level of the cell's least
# leakage state in the LVT TT Liberty, which is low for the gates with an
# NMOS stack in series (NAND, AND, OA) and high for those with a PMOS
# stack (NOR, OR, AO) and for the XOR pair. The flop is tied low
# throughout, so its clock pin is on no clock net.
set cluster {
  nand2_0 NAND2x1 low
  nand2_1 NAND2x1 low
  nor2_0  NOR2x1  high
  nor2_1  NOR2x1  high
  inv_0   INVx1   high
  inv_1   INVx1   high
  and2    AND2x2  low
  or2     OR2x2   high
  and3    AND3x1  low
  or3     OR3x1   high
  oa21    OA21x2  low
  oai21   OAI21x1 low
  ao22    AO22x1  high
  xor2    XOR2x1  high
  xnor2   XNOR2x1 high
  buf     BUFx4f  low
  flop    SDFHx1  low
}

# Pitch of the clusters over the logic, and half of it over the control
# logic, where fixes are most likely
set pitch 19.0
set control_patterns {
  u_apb_regs.* u_apb_bridge.* u_ctrl.* u_alw_out.*
  u_sweep.state* u_sweep.pass_number* u_sweep.output_pass* u_sweep.fence_count*
  u_sweep.demands_done* u_sweep.cycle_count* u_sweep.read_q* u_sweep.read_data_valid*
  u_sweep.read_tenant_q* u_sweep.issue_count* u_sweep.inflight* u_sweep.out_tenant*
  u_sweep.?_valid*
}

# Standard-cell regions: row segments of the same extent on adjacent rows
# merge into one rectangle
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set row_height [$box dy]
  set orient([$box yMin]) [$row getOrient]
}
set regions {}
foreach segment [lsort -integer -index 1 [lsort -integer -index 0 $segments]] {
  lassign $segment x0 y0 x1 y1
  set merged 0
  for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] rx0 ry0 rx1 ry1
    if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
      lset regions $index [list $rx0 $ry0 $rx1 $y1]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend regions [list $x0 $y0 $x1 $y1]
  }
}

# Placed logic, and the control flops by name
set control_points {}
set flop_points {}
set logic_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend logic_points [$inst getLocation]
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flop_points [$inst getLocation]
  foreach pattern $control_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend control_points [$inst getLocation]
      break
    }
  }
}
if {[llength $control_points] == 0} {
  error "spares: no control flops match the patterns"
}

proc points_inside {points x0 y0 x1 y1} {
  set count 0
  foreach point $points {
    lassign $point x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

# Tiles of at most the pitch in each region that hold placed logic. A
# tile is split in four where control flops are a quarter or more of its
# flops.
set step [expr {round($pitch * $dbu)}]
set sites {}
foreach region $regions {
  lassign $region rx0 ry0 rx1 ry1
  set columns [expr {int(ceil(($rx1 - $rx0) / double($step)))}]
  set rows [expr {int(ceil(($ry1 - $ry0) / double($step)))}]
  set width [expr {($rx1 - $rx0) / double($columns)}]
  set height [expr {($ry1 - $ry0) / double($rows)}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tx0 [expr {$rx0 + $column * $width}]
      set ty0 [expr {$ry0 + $row * $height}]
      set tx1 [expr {$tx0 + $width}]
      set ty1 [expr {$ty0 + $height}]
      set control [points_inside $control_points $tx0 $ty0 $tx1 $ty1]
      set flops [points_inside $flop_points $tx0 $ty0 $tx1 $ty1]
      if {[points_inside $logic_points $tx0 $ty0 $tx1 $ty1] == 0} {
        continue
      }
      if {$control > 0 && 4 * $control >= $flops} {
        foreach {dx dy} {0 0 1 0 0 1 1 1} {
          set sx0 [expr {$tx0 + $dx * $width / 2}]
          set sy0 [expr {$ty0 + $dy * $height / 2}]
          lappend sites [list control $sx0 $sy0 [expr {$sx0 + $width / 2}] [expr {$sy0 + $height / 2}]]
        }
      } else {
        lappend sites [list logic $tx0 $ty0 $tx1 $ty1]
      }
    }
  }
}

# Cells of one cluster in two rows about the tile's centre, left to right
# on the placement grid. Detailed placement makes them legal.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach {suffix cell level} $cluster {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_L"
  }
  set masters($suffix) $master
  incr cluster_width [$master getWidth]
}
set row_width [expr {$cluster_width / 2 + 4 * $site_width}]

set report [open $out/spares.txt w]
puts $report "# Spare clusters of $out/3_1_spares.odb, from flow/spares.tcl: name kind centre_x centre_y tile_x0 tile_y0 tile_x1 tile_y1 (um)"
set index 0
foreach site $sites {
  lassign $site kind tx0 ty0 tx1 ty1
  set name [format spare_%02d $index]
  set centre_x [expr {($tx0 + $tx1) / 2}]
  set centre_y [expr {($ty0 + $ty1) / 2}]
  set core_y [[$block getCoreArea] yMin]
  set row_y [expr {$core_y + round(floor(($centre_y - $core_y) / $row_height)) * $row_height}]
  set start_x [expr {round(floor(($centre_x - $row_width / 2) / $site_width)) * $site_width}]

  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${name}_tiehi]
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tielo]
  [$tie_high findITerm H] connect $high
  [$tie_low findITerm L] connect $low

  set x $start_x
  set y $row_y
  set insts [list $tie_high $tie_low]
  foreach {suffix cell level} $cluster {
    set inst [odb::dbInst_create $block $masters($suffix) ${name}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect [expr {$level eq "high" ? $high : $low}]
      }
    }
    lappend insts $inst
  }
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $start_x + $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setOrient $orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  puts $report [format "%s %s %.3f %.3f %.3f %.3f %.3f %.3f" $name $kind \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {$tx0 / $dbu}] [expr {$ty0 / $dbu}] [expr {$tx1 / $dbu}] [expr {$ty1 / $dbu}]]
  incr index
}
close $report

# Supplies first, since global_connect passes dont_touch cells by
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

puts "spares: $index clusters ([llength [lsearch -all -index 0 $sites control]] over the control logic) of [expr {[llength $cluster] / 3 + 2}] cells in [llength $regions] regions"
write_db $out/3_1_spares.odb
