# Global route with timing repair on its parasitics

source flow/open.tcl
read_db $out/4_cts.odb
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl

# Signals on M2 to M7 and clocks on M4 to M7, where the tree's wires were
# estimated. M8 and M9 carry only supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# Every cell pin is reached on M2 and M3, and crowding them slowed the
# detailed router (12,067 markers after its first pass with 0.25 on every
# layer, 7,599 with these), so long wires are pushed to M4 and above
source flow/route_layers.tcl
global_route -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack

# Repairs on routed estimates, each followed by an incremental route of
# the nets that they touched
global_route -start_incremental

# Extracted wires gave up to 12% more slew than these estimates (107 pins
# over 320 ps at SS on the first routed layout), so slew and capacitance
# are repaired with a margin. The shift mode holds nothing constant, so
# its repair reaches the scan enable too.
sta::set_cmd_scene shift_slow
repair_design -slew_margin 20 -cap_margin 10
sta::set_cmd_scene func_slow

# Detailed route's parasitics cost the worst path 13 ps against these
# estimates, so setup keeps 20 ps in hand
repair_timing -setup -setup_margin 20 -repair_tns 100

# Extracted wires took up to 12 ps of hold slack from these estimates, so
# hold is repaired here with 20 ps in hand and the ECO after detailed
# route finds little to add
repair_timing -hold -hold_margin 20 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_scene_slack

# The incremental route of 1,800 hold buffers and their moved neighbours
# detoured nets that it routed again (net1637 went from 204 to 303 ps,
# and read 378 ps once extracted). So every net is routed again from the
# start, and a second, small round repairs what that route shows. Its
# slew margin is 30% because net1637's extracted slew was 1.25 times
# its estimate here.
global_route -congestion_iterations 100 -congestion_report_file $out/5_1_congestion_second.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack

global_route -start_incremental
sta::set_cmd_scene shift_slow
repair_design -slew_margin 30 -cap_margin 10
sta::set_cmd_scene func_slow
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 20 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair_second.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_scene_slack
source flow/clock_report.tcl
write_guides $out/5_1_route.guide
write_db $out/5_1_grt.odb
