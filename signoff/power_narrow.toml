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
