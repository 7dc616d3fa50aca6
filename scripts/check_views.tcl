# Liberty, database and parasitics for the project checks

set block_dir flow/hosta_tra
source flow/asap7.tcl
source $block_dir/setup.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message ORD 2056

# Folder of the checks' logs and work files, one for each outline
set ::checks_out [expr {[info exists ::env(CHECKS_OUT)] ? $::env(CHECKS_OUT) : "build/checks"}]

# Libraries of one corner, with the RVT buffer that the SDC names as the
# port driver and the macros' typical views
proc corner_libs {corner} {
  global platform vt_flavours macro_masters
  set libs [asap7_libs $corner $vt_flavours]
  lappend libs [lsearch -inline [asap7_libs $corner RVT] *INVBUF*]
  foreach name $macro_masters {
    lappend libs $platform/lib/NLDM/$name.lib
  }
  return $libs
}

proc open_database {check path} {
  if {![file exists $path]} {
    puts "check-$check: FAIL, no database $path"
    exit 1
  }
  read_db $path
}

# A routed database is extracted with the kit's rules, any other one is
# estimated from placement. Returns which of the two was done.
proc load_parasitics {spef} {
  global platform rc_tcl
  source $rc_tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return "extracted"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
