# Views for an openroad stage

set block_dir $::env(BLOCK_DIR)
set out $::env(OUT)
source flow/asap7.tcl
source $block_dir/setup.tcl
set_thread_count $threads
suppress_message STA 1212

# RVT cells are read for the port driver alone, so they have no LEF and
# the tool marks them dont_use
suppress_message ORD 2056
set primary_tag $vt_tag([lindex $vt_flavours 0])

# Liberty by corner. The macros' typical views serve both corners, and
# the port driver that the SDC names is an RVT buffer.
set macros [fakeram_views $macro_masters]
foreach corner {slow fast} {
  set corner_libs($corner) [asap7_libs $corner $vt_flavours]
  lappend corner_libs($corner) [lsearch -inline [asap7_libs $corner RVT] *INVBUF*]
  dict for {name view} $macros {
    lappend corner_libs($corner) [dict get $view lib]
  }
}
foreach lib [lsort -unique [concat $corner_libs(slow) $corner_libs(fast)]] {
  read_liberty $lib
}

read_lef $tech_lef
foreach lef [asap7_lefs $vt_flavours] {
  read_lef $lef
}
dict for {name view} $macros {
  read_lef [dict get $view lef]
}
