# Every mode at the slow corner and the fast one, with the platform's RC

# Each mode's SDC is read before any scene is defined. A scene defined
# first leaves the next mode's clocks unread.
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
foreach {mode sdc} $modes {
  define_scene ${mode}_slow -mode $mode -liberty $corner_libs(slow)
  define_scene ${mode}_fast -mode $mode -liberty $corner_libs(fast)
}
source $rc_tcl

foreach pattern [concat $dont_use *_ASAP7_75t_R] {
  set_dont_use [get_lib_cells */$pattern]
}

# Port budgets count from the registers' mean clock arrival, which the
# SDC can measure only once the scenes exist, so after the tree each
# mode's port constraints are read again. sdc.tcl refuses to replace an
# input delay that has a reference pin, and keeps one list of those for
# every mode, so the list is cleared before each mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach {mode files} $port_constraints {
    sta::set_cmd_scene ${mode}_slow
    set ::clock_arrival::referenced {}
    foreach file $files {
      read_sdc -mode $mode $file
    }
  }
}

# Commands without -scenes report the main mode
sta::set_cmd_scene [lindex $modes 0]_slow
