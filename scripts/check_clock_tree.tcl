# Clock-tree skew and insertion delay at one corner, over every register
# and macro clock pin. The timer reports a pin's arrival over all scenes,
# so each corner gets its own session.

source scripts/check_views.tcl
source scripts/clock_network.tcl
set skew_limit_pct $::env(CLOCK_SKEW_MAX_PCT)
set latency_limit_pct $::env(CLOCK_LATENCY_MAX_PCT)

set corner $::env(CLOCK_CORNER)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
open_database clock-tree $::env(CHECK_DB)

# The tree must exist before any timing is read from it
set clocks {clk pclk}
set networks {}
foreach clock $clocks {
  dict set networks $clock [clock_network $clock]
  if {[dict get $networks $clock buffers] == 0} {
    puts "check-clock-tree: FAIL, no clock tree on $clock in $::env(CHECK_DB): its port drives the gates and sinks directly"
    exit 1
  }
}

set clock_tree_built 1
read_sdc constraints/hosta_tra.func.sdc
set parasitics [load_parasitics $::checks_out/clock_tree_$corner.spef]
puts "check-clock-tree: $::env(CHECK_DB), func mode, $corner corner, parasitics $parasitics"

# Late arrival of the rising clock edge at each sink, from the clock
# source. Skew is the spread of these, so the derates do not widen it.
set failures 0
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set sinks [dict get $networks $clock sinks]
  set macros 0
  foreach sink $sinks {
    if {[[[[ord::get_db_block] findInst [file dirname $sink]] getMaster] isBlock]} {
      incr macros
    }
  }
  set earliest ""
  set latest ""
  foreach sink $sinks {
    set pin [get_pins $sink]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      puts "check-clock-tree: FAIL, no clock arrival at $sink in $corner"
      exit 1
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $sink]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
      set earliest [list $late $sink]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set latency [lindex $latest 0]
  set line [format "%s %s: %d sinks (%d macros), insertion delay %.1f to %.1f ps, skew %.1f ps (latest %s, earliest %s)" \
    $clock $corner [llength $sinks] $macros [lindex $earliest 0] $latency $skew [lindex $latest 1] [lindex $earliest 1]]
  puts "check-clock-tree: $line"
  if {$skew > $period * $skew_limit_pct / 100.0} {
    puts [format "check-clock-tree: FAIL, %s %s skew %.1f ps, more than %s%% of %.0f ps" $clock $corner $skew $skew_limit_pct $period]
    incr failures
  }
  if {$latency > $period * $latency_limit_pct / 100.0} {
    puts [format "check-clock-tree: FAIL, %s %s insertion delay %.1f ps, more than %s%% of %.0f ps" $clock $corner $latency $latency_limit_pct $period]
    incr failures
  }
}
if {$failures} {
  puts "check-clock-tree: $corner corner fails"
  exit 1
}
puts "check-clock-tree: $corner corner passes"
