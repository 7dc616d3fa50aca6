# Detailed route and antenna check

source flow/open.tcl
read_db $out/5_1_grt.odb
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The router's passes after the third take 10 to 15 minutes each on this
# block while they fix a few hundred markers, so routing stops after the
# tenth and the rest is left to the ECO stage's route and to sign-off. The
# markers of every pass are written for the run record.
detailed_route -output_drc $out/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 10 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it
# stays in so that a rule that appears is not missed
if {[check_antennas -report_file $out/5_2_antenna.rpt]} {
  error "antenna violations after detailed routing"
}
write_db $out/5_2_route.odb
