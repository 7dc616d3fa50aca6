# Timing, area and cell mix of a placed database

source flow/open.tcl
read_db $::env(REPORT_DB)
source flow/modes.tcl
estimate_parasitics -placement

foreach {mode sdc} $modes {
  foreach {scene side} [list ${mode}_slow max ${mode}_fast min] {
    set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    puts [format "== %s %s: worst slack %.1f ps, total negative slack %.1f ps" $scene \
      [dict get {max setup min hold} $side] $worst $total]
  }
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 20 -format end
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 2 -fields {fanout capacitance slew}
}

# Cells by threshold flavour, and utilisation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
    dict incr counts flops
  }
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(\w+)$} $name -> tag]} {
    dict incr counts $tag
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "\n== cells"
dict for {tag count} $counts {
  puts [format "%-6s %7d" $tag $count]
}
set cells [expr {[dict get $counts L] + ([dict exists $counts SL] ? [dict get $counts SL] : 0)}]
if {[dict exists $counts SL]} {
  puts [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
}
puts [format "utilisation %.1f%% of %.0f um2" [expr {100 * $area / $core_area}] $core_area]
