# Narrow outline, built around the base's scan-stitched netlist

include = ["signoff/power_narrow.toml"]

[vars]
build = "build/narrow"

# Inputs of the own checks, which their faults damage
floorplan = "build/narrow/2_floorplan.odb"
placed = "build/narrow/3_2_place.odb"
chains = "build/flow/scan_chains.txt"
rtl = "rtl"

# Placement, the tree and routing may resize and buffer, but the
# registers, the chains and the ports stay those of the base's global
# placement. Pin shapes are not held here, because the east pins move
# with the edge. make check-pins holds the others to the base's shapes.
# The spare clusters are added after global placement (flow/spares.tcl).
# The logic check counts their 48 flops as added registers and none of
# their gates, so the flops are listed under except. make check-spares
# holds each one to its cluster: every input on the cluster's TIELO, the
# output open, on no chain and no clock net.
[frozen]
start = "build/flow/3_1_global.odb"
keep = ["logic", "ports", "pin_order"]
except = ["spare_*_flop"]
reason = "the narrow outline keeps the frozen RTL and the base's scan-inserted, scan-stitched netlist and pin order, and moves only the east edge with its pins; the 48 spare flops spare_NN_flop, which the specification's spare cells add after global placement with every input tied and the output open, are the only added registers and are listed under except"

# Committed abstract and timing models, from make views-commit
[[rebuilt]]
committed = "views/narrow/hosta_tra.lef"
built = "$build/views/hosta_tra.lef"

[[rebuilt]]
committed = "views/narrow/hosta_tra_func_*.lib"
built = "$build/views/hosta_tra_func_*.lib"

# One west pin a track higher in a copy of the narrow final database
[[fault]]
name = "west_pin_moved"
build = "env DAMAGE=moved_pin SOURCE=build/narrow/6_final.odb DEST=build/narrow/6_final.odb openroad -exit -no_init tests/checks/damage_pins.tcl"
command = "make OUTLINE=narrow check-pins"
says = "west pin upd_data[7] at"
needs = ["build/narrow/6_final.odb", "build/flow/6_final.odb"]

# One spare cluster removed, and one spare input cut from its tie, in
# copies of the narrow final database
[[fault]]
name = "spare_cluster_removed"
build = "tests/checks/make_bad_inputs.sh spare_cluster build/narrow/6_final.odb build/narrow/6_final.odb"
command = "make OUTLINE=narrow check-spares CHECKS_DB=build/narrow/6_final.odb"
says = "spare_10 has no spare_10_"
needs = ["build/narrow/6_final.odb", "build/narrow/spares.txt", "build/flow/scan_chains.txt"]

[[fault]]
name = "spare_input_cut"
build = "tests/checks/make_bad_inputs.sh spare_tie build/narrow/6_final.odb build/narrow/6_final.odb"
command = "make OUTLINE=narrow check-spares CHECKS_DB=build/narrow/6_final.odb"
says = "spare_20_nand2_0/A is open, not tied"
needs = ["build/narrow/6_final.odb", "build/narrow/spares.txt", "build/flow/scan_chains.txt"]
