# Timing ECO on the routed and filled database: repair on its extracted
# parasitics, then route again only the nets that the repair touched

source flow/open.tcl
read_db $out/5_3_fill.odb
set ::clock_tree_built 1
source flow/modes.tcl
set_thread_count $::env(THREADS)
source flow/slack.tcl
set block [ord::get_db_block]

read_spef $out/5_3_fill.spef
report_scene_slack

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0
detailed_placement

# Every net on a new, resized or moved cell loses its wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

if {[dict size $touched]} {
  detailed_route -output_drc $out/6_1_eco_drc.rpt -verbose 1
}
filler_placement "FILLER_ASAP7_75t_$primary_tag FILLERxp5_ASAP7_75t_$primary_tag"
check_placement
global_connect
write_db $out/6_1_eco.odb
