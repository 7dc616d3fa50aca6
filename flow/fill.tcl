# Fill every gap in the rows, around the taps

source flow/open.tcl
read_db $::env(FILL_DB)

# Fill cells of every flavour in use, so that each gap gets the implant of
# its neighbours
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt_tag($flavour) FILLERxp5_ASAP7_75t_$vt_tag($flavour)
}
filler_placement $fillers
check_placement
global_connect
write_db $::env(FILLED_DB)
