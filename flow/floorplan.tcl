# Floorplan stage: scan flops, outline, macros, pins, taps and supply grid

source flow/open.tcl
read_verilog $out/1_synth.v
link_design $top

source flow/scan_swap.tcl
source $block_dir/floorplan.tcl
source flow/tapcell.tcl
source flow/pdn.tcl

write_db $out/2_floorplan.odb
