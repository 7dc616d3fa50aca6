# Narrow outline: the east edge moves in until the starting utilisation
# reaches 56%, with the north, south and west edges where the base has them

[[goal]]
figure = "die_area_um2"
max = 20850
