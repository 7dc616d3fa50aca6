# Global placement and scan stitching

source flow/open.tcl
read_db $out/2_floorplan.odb
source flow/modes.tcl

global_placement -density $place_density -timing_driven -routability_driven

source flow/scan_chains.tcl
global_connect

write_db $out/3_1_global.odb
