# Standard-cell power in the idle and full-load windows of the workload

source scripts/check_views.tcl
set limit $::env(IDLE_POWER_MAX_PCT)

foreach lib [corner_libs typical] {
  read_liberty $lib
}
open_database idle-power $::env(CHECK_DB)
read_sdc constraints/hosta_tra.func.sdc
set parasitics [load_parasitics $::checks_out/power/parasitics.spef]

# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad
# groups. Standard cells are the whole less macros and pads.
proc cell_power {check vcd} {
  if {![file exists $vcd]} {
    puts "check-$check: FAIL, no VCD $vcd"
    exit 1
  }
  tee -quiet -variable messages [list read_vcd -scope power_window/bench/dut $vcd]
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated] || $annotated == 0} {
    puts "check-$check: FAIL, no pin activity annotated from $vcd"
    exit 1
  }
  tee -quiet -variable coverage {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $coverage -> unannotated]} {
    puts "check-$check: FAIL, no annotation count for $vcd"
    exit 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < 95.0} {
    puts [format "check-%s: FAIL, %s gives the activity of only %.1f%% of the pins" $check $vcd $share]
    exit 1
  }
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    puts "check-$check: FAIL, design_power gave [llength $power] figures, not 24"
    exit 1
  }
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  return [list [expr {$total - $macro - $pad}] $macro $share]
}

lassign [cell_power idle-power $::env(FULL_VCD)] full full_macro full_share
lassign [cell_power idle-power $::env(IDLE_VCD)] idle idle_macro idle_share
if {$full <= 0} {
  puts "check-idle-power: FAIL, no full-load power"
  exit 1
}

set ratio [expr {100.0 * $idle / $full}]
puts [format "check-idle-power: typical corner, parasitics %s, macros left out (%.3f mW full load, %.3f mW idle)" \
  $parasitics [expr {1e3 * $full_macro}] [expr {1e3 * $idle_macro}]]
set figure [format "%.2f%% (standard cells %.3f mW idle, %.3f mW full load, pins annotated %.1f%% and %.1f%%)" \
  $ratio [expr {1e3 * $idle}] [expr {1e3 * $full}] $idle_share $full_share]
if {$ratio > $limit} {
  puts "check-idle-power: FAIL, idle power $figure, more than ${limit}%"
  exit 1
}
puts "check-idle-power: PASS, idle power $figure, limit ${limit}%"
