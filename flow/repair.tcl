# Legal placement with timing repair at the slow and fast corners, in
# every mode

source flow/open.tcl
read_db $out/3_1_global.odb
source flow/modes.tcl
estimate_parasitics -placement

# Port buffers, then slew, capacitance and wire repair. Both run in the
# shift mode, which holds nothing constant. The func mode holds scan_en
# and scan_in by case analysis, and both commands pass such nets by.
# Extracted wires gave up to 12% more slew than the estimates, so the
# trees of scan_en, the resets and the other wide nets are built here
# with a margin.
sta::set_cmd_scene shift_slow
buffer_ports
repair_design -slew_margin 20 -cap_margin 10
sta::set_cmd_scene func_slow
detailed_placement
estimate_parasitics -placement

# Setup only: hold waits for the clock tree. The margin is kept for the
# routed wires, which cost the coalescing file's merge 13 ps.
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/3_2_place.odb
