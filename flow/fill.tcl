# Fill every gap in the rows, around the taps

source flow/open.tcl
read_db $::env(FILL_DB)

filler_placement "FILLER_ASAP7_75t_$primary_tag FILLERxp5_ASAP7_75t_$primary_tag"
check_placement
global_connect
write_db $::env(FILLED_DB)
