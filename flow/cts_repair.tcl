# Timing repair on the built tree, setup and hold at both corners, in
# every mode

source flow/open.tcl
read_db $out/4_1_cts.odb

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scene_slack

# Slew and capacitance again with the clock buffers in place, in the
# shift mode, which holds nothing constant
sta::set_cmd_scene shift_slow
repair_design -slew_margin 20 -cap_margin 10
sta::set_cmd_scene func_slow

# The fakeram inputs need about 50 ps of hold at every corner. Hold
# repair runs after setup, and never at the cost of setup.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_scene_slack
write_db $out/4_cts.odb
