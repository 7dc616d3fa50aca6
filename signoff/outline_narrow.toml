# Narrow outline, built around the base's scan-stitched netlist

[vars]
build = "build/narrow"

# Placement, the tree and routing may resize and buffer, but the
# registers, the chains and the ports stay those of the base's global
# placement. Pin shapes are not held here, because the east pins move
# with the edge. make check-pins holds the others to the base's shapes.
[frozen]
start = "build/flow/3_1_global.odb"
keep = ["logic", "ports", "pin_order"]
reason = "the narrow outline keeps the frozen RTL and the base's scan-inserted, scan-stitched netlist and pin order, and moves only the east edge with its pins"

# Power and static drop from the workload run. Each rail is fed at the
# bumps of the base's array that lie over the narrow die: the VSS column
# at 178.96 um is beyond its east edge. Each rail is fed at its
# bumps, 16 um pads on a 43.2 by 50 um array, the VSS array offset from
# the VDD one by half a pitch. A bump is three points along the M9 strap
# under its pad.
[power]
sources.VDD = [
  ["M9", 31.36, 6.0], ["M9", 31.36, 12.0], ["M9", 31.36, 18.0],
  ["M9", 74.56, 6.0], ["M9", 74.56, 12.0], ["M9", 74.56, 18.0],
  ["M9", 117.76, 6.0], ["M9", 117.76, 12.0], ["M9", 117.76, 18.0],
  ["M9", 160.96, 6.0], ["M9", 160.96, 12.0], ["M9", 160.96, 18.0],
  ["M9", 31.36, 56.0], ["M9", 31.36, 62.0], ["M9", 31.36, 68.0],
  ["M9", 74.56, 56.0], ["M9", 74.56, 62.0], ["M9", 74.56, 68.0],
  ["M9", 117.76, 56.0], ["M9", 117.76, 62.0], ["M9", 117.76, 68.0],
  ["M9", 160.96, 56.0], ["M9", 160.96, 62.0], ["M9", 160.96, 68.0],
  ["M9", 31.36, 106.0], ["M9", 31.36, 112.0], ["M9", 31.36, 118.0],
  ["M9", 74.56, 106.0], ["M9", 74.56, 112.0], ["M9", 74.56, 118.0],
  ["M9", 117.76, 106.0], ["M9", 117.76, 112.0], ["M9", 117.76, 118.0],
  ["M9", 160.96, 106.0], ["M9", 160.96, 112.0], ["M9", 160.96, 118.0],
]
sources.VSS = [
  ["M9", 49.36, 31.0], ["M9", 49.36, 37.0], ["M9", 49.36, 43.0],
  ["M9", 92.56, 31.0], ["M9", 92.56, 37.0], ["M9", 92.56, 43.0],
  ["M9", 135.76, 31.0], ["M9", 135.76, 37.0], ["M9", 135.76, 43.0],
  ["M9", 49.36, 81.0], ["M9", 49.36, 87.0], ["M9", 49.36, 93.0],
  ["M9", 92.56, 81.0], ["M9", 92.56, 87.0], ["M9", 92.56, 93.0],
  ["M9", 135.76, 81.0], ["M9", 135.76, 87.0], ["M9", 135.76, 93.0],
]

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
