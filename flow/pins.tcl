# Pin placement on the block's constraints

set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 -corner_avoidance 2 \
  -write_pin_placement $out/pins.tcl
