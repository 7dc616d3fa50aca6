# Legal placement with timing repair at the slow and fast corners, in
# every mode

source flow/open.tcl
read_db $out/3_1_global.odb
source flow/modes.tcl
foreach pattern [concat $dont_use *_ASAP7_75t_R] {
  set_dont_use [get_lib_cells */$pattern]
}
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

# Setup only: hold waits for the clock tree
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/3_2_place.odb
