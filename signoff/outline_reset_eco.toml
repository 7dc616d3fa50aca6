# Reset masks of release 1.3 on the tapeout database, release 1.1's ECO
# on the narrow outline with spares: upd_ready, alw_valid, apb_pready and
# irq masked by their domain's synchronised reset. Run with -D
# limits=narrow and the patched design and synthesis (make
# OUTLINE=reset_eco signoff-outline).

include = ["signoff/power_narrow.toml"]

[vars]
build = "build/reset_eco"

# Inputs of the own checks, which their faults damage
floorplan = "build/narrow/2_floorplan.odb"
placed = "build/reset_eco/6_final.odb"
chains = "build/reset_eco/scan_chains.txt"
rtl = "build/reset_eco/src/rtl"

# A change to the metal layers alone: four spare inverters and four spare
# NOR2 gates are wired in, and every cell, fill included, keeps its master
# and place
[frozen]
start = "build/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Committed abstract and timing models, from make OUTLINE=reset_eco views-commit
[[rebuilt]]
committed = "views/reset_eco/hosta_tra.lef"
built = "$build/views/hosta_tra.lef"

[[rebuilt]]
committed = "views/reset_eco/hosta_tra_func_*.lib"
built = "$build/views/hosta_tra_func_*.lib"

# One west pin a track higher in a copy of the final database
[[fault]]
name = "west_pin_moved"
build = "env DAMAGE=moved_pin SOURCE=build/reset_eco/6_final.odb DEST=build/reset_eco/6_final.odb openroad -exit -no_init tests/checks/damage_pins.tcl"
command = "make OUTLINE=reset_eco check-pins"
says = "west pin upd_data[7] at"
needs = ["build/reset_eco/6_final.odb", "build/eco/6_final.odb"]

# One spare cluster removed, and one spare input cut from its tie, in
# copies of the final database. The check reads the spares that the ECO
# uses from its list.
[[fault]]
name = "spare_cluster_removed"
build = "tests/checks/make_bad_inputs.sh spare_cluster build/reset_eco/6_final.odb build/reset_eco/6_final.odb"
command = "make OUTLINE=reset_eco check-spares CHECKS_DB=build/reset_eco/6_final.odb"
says = "spare_10 has no spare_10_"
needs = ["build/reset_eco/6_final.odb", "build/narrow/spares.txt", "build/reset_eco/spares_used.txt", "build/reset_eco/scan_chains.txt"]

[[fault]]
name = "spare_input_cut"
build = "tests/checks/make_bad_inputs.sh spare_tie build/reset_eco/6_final.odb build/reset_eco/6_final.odb"
command = "make OUTLINE=reset_eco check-spares CHECKS_DB=build/reset_eco/6_final.odb"
says = "spare_20_nand2_0/A is open, not tied"
needs = ["build/reset_eco/6_final.odb", "build/narrow/spares.txt", "build/reset_eco/spares_used.txt", "build/reset_eco/scan_chains.txt"]
