# Global placement of an outline that keeps the base's scan chains

source flow/open.tcl
read_db $out/2_floorplan.odb
source flow/modes.tcl

# The chains were stitched by the base's placement, and they stay as
# they are, so that the netlist does not change
global_placement -density $place_density -timing_driven -routability_driven
global_connect

write_db $out/3_1_global.odb
