# Clock latency at the registers and the macros, slow corner

set latencies {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend latencies $arrival
  }
}
set latencies [lsort -real $latencies]
set count [llength $latencies]
set sum 0.0
foreach latency $latencies {
  set sum [expr {$sum + $latency}]
}
puts [format "== register latency: %d pins, min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" $count \
  [lindex $latencies 0] [lindex $latencies [expr {$count / 20}]] [expr {$sum / $count}] \
  [lindex $latencies [expr {$count * 19 / 20}]] [lindex $latencies end]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "== macro latency %s: %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
