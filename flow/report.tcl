# Timing, area and cell mix of a placed database

source flow/open.tcl
read_db $::env(REPORT_DB)
source flow/modes.tcl
estimate_parasitics -placement

foreach {mode sdc} $modes {
  puts "\n== $mode, slow corner, setup"
  report_worst_slack -max -scenes ${mode}_slow
  report_tns -max -scenes ${mode}_slow
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 20 -format end
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 3 -fields {fanout capacitance slew}
  puts "\n== $mode, fast corner, hold"
  report_worst_slack -min -scenes ${mode}_fast
  report_tns -min -scenes ${mode}_fast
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
