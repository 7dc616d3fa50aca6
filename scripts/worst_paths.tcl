# Ten worst setup endpoints in the func mode at SS, on one stage's
# database, with the parasitics that the stage itself used

source flow/open.tcl
read_db $::env(PATHS_DB)
set stage $::env(PATHS_STAGE)
if {$stage ni {3_2_place 4_1_cts}} {
  set ::clock_tree_built 1
}
source flow/modes.tcl
if {$stage ne "3_2_place"} {
  set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5

# Estimates before routing, the router's guides at global route, and
# extracted wires from the ECO on
switch -glob $stage {
  5_1_grt {
    source flow/route_layers.tcl
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  5_* - 6_* {
    read_spef $::env(PATHS_SPEF)
  }
  default {
    estimate_parasitics -placement
  }
}

puts "worst-paths: $stage, func mode, SS"
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -scenes func_slow]
foreach path [lrange $paths 0 9] {
  puts [format "worst-paths: %7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
