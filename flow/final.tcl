# Final database, DEF and netlist, and the slack on extracted parasitics

source flow/open.tcl
read_db $out/6_1_eco.odb
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl

# A net named like a cell stops Yosys from reading the netlist, and the
# clock tree's delay chains name both alike, so such nets are renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Timed from the written SPEF: read in place, the extracted parasitics
# left the clock nets bare (latency 215 to 355 ps against 310 to 379 ps at
# sign-off)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_scene_slack
source flow/clock_report.tcl
report_design_area
