# adm_top bumps, one VDD and one VSS bump in every 40 x 40 um tile
# Written by flow/adm_top/bumps.tcl (make top-bumps) from the top's power grid.

[power]
sources.VDD = [
  ["M9", 5.360, 20.000],
  ["M9", 5.360, 60.000],
  ["M9", 5.360, 100.000],
  ["M9", 5.360, 140.000],
  ["M9", 5.360, 180.000],
  ["M9", 5.360, 212.320],
  ["M9", 48.560, 20.000],
  ["M9", 48.560, 60.000],
  ["M9", 48.560, 100.000],
  ["M9", 48.560, 140.000],
  ["M9", 48.560, 180.000],
  ["M9", 48.560, 212.320],
  ["M9", 91.760, 20.000],
  ["M9", 91.760, 60.000],
  ["M9", 91.760, 100.000],
  ["M9", 91.760, 140.000],
  ["M9", 91.760, 180.000],
  ["M9", 91.760, 212.320],
  ["M9", 134.960, 20.000],
  ["M9", 134.960, 60.000],
  ["M9", 134.960, 100.000],
  ["M9", 134.960, 140.000],
  ["M9", 134.960, 180.000],
  ["M9", 134.960, 212.320],
  ["M9", 167.360, 20.000],
  ["M9", 167.360, 60.000],
  ["M9", 167.360, 100.000],
  ["M9", 167.360, 140.000],
  ["M9", 167.360, 180.000],
  ["M9", 167.360, 212.320],
  ["M9", 210.560, 20.000],
  ["M9", 210.560, 60.000],
  ["M9", 210.560, 100.000],
  ["M9", 210.560, 140.000],
  ["M9", 210.560, 180.000],
  ["M9", 210.560, 212.320],
  ["M9", 253.760, 20.000],
  ["M9", 253.760, 60.000],
  ["M9", 253.760, 100.000],
  ["M9", 253.760, 140.000],
  ["M9", 253.760, 180.000],
  ["M9", 253.760, 212.320],
  ["M9", 286.160, 20.000],
  ["M9", 286.160, 60.000],
  ["M9", 286.160, 100.000],
  ["M9", 286.160, 140.000],
  ["M9", 286.160, 180.000],
  ["M9", 286.160, 212.320],
  ["M9", 329.360, 20.000],
  ["M9", 329.360, 60.000],
  ["M9", 329.360, 100.000],
  ["M9", 329.360, 140.000],
  ["M9", 329.360, 180.000],
  ["M9", 329.360, 212.320],
]
sources.VSS = [
  ["M9", 34.560, 20.000],
  ["M9", 34.560, 60.000],
  ["M9", 34.560, 100.000],
  ["M9", 34.560, 140.000],
  ["M9", 34.560, 180.000],
  ["M9", 34.560, 212.320],
  ["M9", 66.960, 20.000],
  ["M9", 66.960, 60.000],
  ["M9", 66.960, 100.000],
  ["M9", 66.960, 140.000],
  ["M9", 66.960, 180.000],
  ["M9", 66.960, 212.320],
  ["M9", 110.160, 20.000],
  ["M9", 110.160, 60.000],
  ["M9", 110.160, 100.000],
  ["M9", 110.160, 140.000],
  ["M9", 110.160, 180.000],
  ["M9", 110.160, 212.320],
  ["M9", 153.360, 20.000],
  ["M9", 153.360, 60.000],
  ["M9", 153.360, 100.000],
  ["M9", 153.360, 140.000],
  ["M9", 153.360, 180.000],
  ["M9", 153.360, 212.320],
  ["M9", 185.760, 20.000],
  ["M9", 185.760, 60.000],
  ["M9", 185.760, 100.000],
  ["M9", 185.760, 140.000],
  ["M9", 185.760, 180.000],
  ["M9", 185.760, 212.320],
  ["M9", 228.960, 20.000],
  ["M9", 228.960, 60.000],
  ["M9", 228.960, 100.000],
  ["M9", 228.960, 140.000],
  ["M9", 228.960, 180.000],
  ["M9", 228.960, 212.320],
  ["M9", 272.160, 20.000],
  ["M9", 272.160, 60.000],
  ["M9", 272.160, 100.000],
  ["M9", 272.160, 140.000],
  ["M9", 272.160, 180.000],
  ["M9", 272.160, 212.320],
  ["M9", 315.360, 20.000],
  ["M9", 315.360, 60.000],
  ["M9", 315.360, 100.000],
  ["M9", 315.360, 140.000],
  ["M9", 315.360, 180.000],
  ["M9", 315.360, 212.320],
  ["M9", 326.160, 20.000],
  ["M9", 326.160, 60.000],
  ["M9", 326.160, 100.000],
  ["M9", 326.160, 140.000],
  ["M9", 326.160, 180.000],
  ["M9", 326.160, 212.320],
]
