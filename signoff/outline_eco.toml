# Functional ECO of release 1.1 on the narrow outline's final database:
# INT_STATUS and INT_ENABLE bit 6 (ABORTED). Run with -D limits=narrow and
# the patched design and synthesis (make OUTLINE=eco signoff-outline).

include = ["signoff/power_narrow.toml"]

[vars]
build = "build/eco"

# Inputs of the own checks, which their faults damage
floorplan = "build/narrow/2_floorplan.odb"
placed = "build/eco/6_final.odb"
chains = "build/eco/scan_chains.txt"
rtl = "build/eco/src/rtl"

# Only the ECO's own cells are new. Every other cell keeps its place, the
# clock tree keeps its cells and places, and the ports, pins and outline
# are those of the narrow final database.
[frozen]
start = "build/narrow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_regs.int_status[6]$_SDFF_PP0_", "u_apb_regs.int_enable[6]$_SDFFCE_PP0P_"]
reason = "the ECO adds the two scan flops of bit 6 as sinks of the clock leaf of INT_STATUS[0], and its gates in free sites beside the register block"

# The change is two flops and sixteen gates, and nothing else is added,
# removed, moved or resized
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed abstract and timing models, from make OUTLINE=eco views-commit
[[rebuilt]]
committed = "views/eco/hosta_tra.lef"
built = "$build/views/hosta_tra.lef"

[[rebuilt]]
committed = "views/eco/hosta_tra_func_*.lib"
built = "$build/views/hosta_tra_func_*.lib"

# One west pin a track higher in a copy of the ECO's final database
[[fault]]
name = "west_pin_moved"
build = "env DAMAGE=moved_pin SOURCE=build/eco/6_final.odb DEST=build/eco/6_final.odb openroad -exit -no_init tests/checks/damage_pins.tcl"
command = "make OUTLINE=eco check-pins"
says = "west pin upd_data[7] at"
needs = ["build/eco/6_final.odb", "build/narrow/6_final.odb"]

# One spare cluster removed, and one spare input cut from its tie, in
# copies of the ECO's final database
[[fault]]
name = "spare_cluster_removed"
build = "tests/checks/make_bad_inputs.sh spare_cluster build/eco/6_final.odb build/eco/6_final.odb"
command = "make OUTLINE=eco check-spares CHECKS_DB=build/eco/6_final.odb"
says = "spare_10 has no spare_10_"
needs = ["build/eco/6_final.odb", "build/narrow/spares.txt", "build/eco/scan_chains.txt"]

[[fault]]
name = "spare_input_cut"
build = "tests/checks/make_bad_inputs.sh spare_tie build/eco/6_final.odb build/eco/6_final.odb"
command = "make OUTLINE=eco check-spares CHECKS_DB=build/eco/6_final.odb"
says = "spare_20_nand2_0/A is open, not tied"
needs = ["build/eco/6_final.odb", "build/narrow/spares.txt", "build/eco/scan_chains.txt"]
