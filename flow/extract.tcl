# Parasitics of a routed database, in a session of their own, because
# extraction drops the router's patches from the database

source flow/open.tcl
read_db $::env(EXTRACT_DB)
set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
