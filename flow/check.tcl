# Checks on a placed database, where any finding fails the run

source flow/open.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints: every name in the SDC matches, checked from the messages
# that reading it gives
foreach {mode sdc} $modes {
  tee -quiet -variable messages [list read_sdc -mode $mode $sdc]
  foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$mode: $line"
    }
  }
}
foreach {mode sdc} $modes {
  define_scene ${mode}_slow -mode $mode -liberty $corner_libs(slow)
  define_scene ${mode}_fast -mode $mode -liberty $corner_libs(fast)
}
source $rc_tcl
puts "scenes: [sta::scenes]"

# Every input has a delay, every output too, every register a clock and
# every endpoint a constraint, unless this mode holds the pin constant
set kinds {
  "inputs without set_input_delay" {1 0 0 0 0 0 0}
  "outputs without set_output_delay" {0 1 0 0 0 0 0}
  "register clock pins without a clock" {0 0 0 1 0 0 0}
  "unconstrained endpoints" {0 0 0 0 1 0 0}
}
foreach {mode sdc} $modes {
  sta::set_cmd_scene ${mode}_slow
  dict for {kind flags} $kinds {
    set found {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          set pin [sta::find_port [sta::top_instance] $name]
        }
        if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
          continue
        }
        lappend found $name
      }
    }
    if {[llength $found]} {
      fail "$mode: [llength $found] $kind, such as [lrange $found 0 4]"
    }
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# upright or mirrored, and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} {
  fail "no macros found"
}

# Supplies: every supply pin of every instance is on a net, and each grid
# is whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$loose} {
  fail "$loose supply pins are unconnected, such as $example"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    fail "$net grid: $message"
  }
}

# The block's floorplan and scan targets
source flow/netlist.tcl
source $block_dir/targets.tcl

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: passed"
