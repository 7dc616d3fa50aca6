# Base outline: 51% starting utilisation at 1.5 to 1, the die of the first
# routed layout (184.464 x 124.2 um)

[[goal]]
figure = "die_area_um2"
max = 22911
