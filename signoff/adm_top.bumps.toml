# adm_top bumps: 16 um pads on a 20 um pitch, VDD and VSS in turn, rows 40 um apart,
# one pad of each rail in every 40 x 40 um window, fed at the M9 nodes under each pad.
# Written by flow/adm_top/bumps.tcl (make top-bumps) from the top's power grid.

[power]
sources.VDD = [
  ["M9", 15.660, 5.400],
  ["M9", 15.660, 10.800],
  ["M9", 15.660, 16.200],
  ["M9", 10.260, 5.400],
  ["M9", 10.260, 10.800],
  ["M9", 10.260, 16.200],
  ["M9", 4.860, 5.400],
  ["M9", 4.860, 10.800],
  ["M9", 4.860, 16.200],
  ["M9", 53.460, 5.400],
  ["M9", 53.460, 10.800],
  ["M9", 53.460, 16.200],
  ["M9", 48.060, 5.400],
  ["M9", 48.060, 10.800],
  ["M9", 48.060, 16.200],
  ["M9", 42.660, 5.400],
  ["M9", 42.660, 10.800],
  ["M9", 42.660, 16.200],
  ["M9", 91.260, 5.400],
  ["M9", 91.260, 10.800],
  ["M9", 91.260, 16.200],
  ["M9", 85.860, 5.400],
  ["M9", 85.860, 10.800],
  ["M9", 85.860, 16.200],
  ["M9", 134.460, 5.400],
  ["M9", 134.460, 10.800],
  ["M9", 134.460, 16.200],
  ["M9", 129.060, 5.400],
  ["M9", 129.060, 10.800],
  ["M9", 129.060, 16.200],
  ["M9", 123.660, 5.400],
  ["M9", 123.660, 10.800],
  ["M9", 123.660, 16.200],
  ["M9", 172.260, 5.400],
  ["M9", 172.260, 10.800],
  ["M9", 172.260, 16.200],
  ["M9", 166.860, 5.400],
  ["M9", 166.860, 10.800],
  ["M9", 166.860, 16.200],
  ["M9", 161.460, 5.400],
  ["M9", 161.460, 10.800],
  ["M9", 161.460, 16.200],
  ["M9", 215.460, 5.400],
  ["M9", 215.460, 10.800],
  ["M9", 215.460, 16.200],
  ["M9", 210.060, 5.400],
  ["M9", 210.060, 10.800],
  ["M9", 210.060, 16.200],
  ["M9", 204.660, 5.400],
  ["M9", 204.660, 10.800],
  ["M9", 204.660, 16.200],
  ["M9", 253.260, 5.400],
  ["M9", 253.260, 10.800],
  ["M9", 253.260, 16.200],
  ["M9", 247.860, 5.400],
  ["M9", 247.860, 10.800],
  ["M9", 247.860, 16.200],
  ["M9", 242.460, 5.400],
  ["M9", 242.460, 10.800],
  ["M9", 242.460, 16.200],
  ["M9", 296.460, 5.400],
  ["M9", 296.460, 10.800],
  ["M9", 296.460, 16.200],
  ["M9", 291.060, 5.400],
  ["M9", 291.060, 10.800],
  ["M9", 291.060, 16.200],
  ["M9", 285.660, 5.400],
  ["M9", 285.660, 10.800],
  ["M9", 285.660, 16.200],
  ["M9", 334.260, 5.400],
  ["M9", 334.260, 10.800],
  ["M9", 334.260, 16.200],
  ["M9", 328.860, 5.400],
  ["M9", 328.860, 10.800],
  ["M9", 328.860, 16.200],
  ["M9", 323.460, 5.400],
  ["M9", 323.460, 10.800],
  ["M9", 323.460, 16.200],
  ["M9", 31.860, 48.600],
  ["M9", 31.860, 54.000],
  ["M9", 31.860, 59.400],
  ["M9", 26.460, 48.600],
  ["M9", 26.460, 54.000],
  ["M9", 26.460, 59.400],
  ["M9", 21.060, 48.600],
  ["M9", 21.060, 54.000],
  ["M9", 21.060, 59.400],
  ["M9", 75.060, 48.600],
  ["M9", 75.060, 54.000],
  ["M9", 75.060, 59.400],
  ["M9", 69.660, 48.600],
  ["M9", 69.660, 54.000],
  ["M9", 69.660, 59.400],
  ["M9", 64.260, 48.600],
  ["M9", 64.260, 54.000],
  ["M9", 64.260, 59.400],
  ["M9", 112.860, 48.600],
  ["M9", 112.860, 54.000],
  ["M9", 112.860, 59.400],
  ["M9", 107.460, 48.600],
  ["M9", 107.460, 54.000],
  ["M9", 107.460, 59.400],
  ["M9", 102.060, 48.600],
  ["M9", 102.060, 54.000],
  ["M9", 102.060, 59.400],
  ["M9", 156.060, 48.600],
  ["M9", 156.060, 54.000],
  ["M9", 156.060, 59.400],
  ["M9", 150.660, 48.600],
  ["M9", 150.660, 54.000],
  ["M9", 150.660, 59.400],
  ["M9", 145.260, 48.600],
  ["M9", 145.260, 54.000],
  ["M9", 145.260, 59.400],
  ["M9", 193.860, 48.600],
  ["M9", 193.860, 54.000],
  ["M9", 193.860, 59.400],
  ["M9", 188.460, 48.600],
  ["M9", 188.460, 54.000],
  ["M9", 188.460, 59.400],
  ["M9", 183.060, 48.600],
  ["M9", 183.060, 54.000],
  ["M9", 183.060, 59.400],
  ["M9", 231.660, 48.600],
  ["M9", 231.660, 54.000],
  ["M9", 231.660, 59.400],
  ["M9", 226.260, 48.600],
  ["M9", 226.260, 54.000],
  ["M9", 226.260, 59.400],
  ["M9", 220.860, 48.600],
  ["M9", 220.860, 54.000],
  ["M9", 220.860, 59.400],
  ["M9", 274.860, 48.600],
  ["M9", 274.860, 54.000],
  ["M9", 274.860, 59.400],
  ["M9", 269.460, 48.600],
  ["M9", 269.460, 54.000],
  ["M9", 269.460, 59.400],
  ["M9", 264.060, 48.600],
  ["M9", 264.060, 54.000],
  ["M9", 264.060, 59.400],
  ["M9", 312.660, 48.600],
  ["M9", 312.660, 54.000],
  ["M9", 312.660, 59.400],
  ["M9", 307.260, 48.600],
  ["M9", 307.260, 54.000],
  ["M9", 307.260, 59.400],
  ["M9", 301.860, 48.600],
  ["M9", 301.860, 54.000],
  ["M9", 301.860, 59.400],
  ["M9", 15.660, 86.400],
  ["M9", 15.660, 91.800],
  ["M9", 15.660, 97.200],
  ["M9", 10.260, 86.400],
  ["M9", 10.260, 91.800],
  ["M9", 10.260, 97.200],
  ["M9", 4.860, 86.400],
  ["M9", 4.860, 91.800],
  ["M9", 4.860, 97.200],
  ["M9", 53.460, 86.400],
  ["M9", 53.460, 91.800],
  ["M9", 53.460, 97.200],
  ["M9", 48.060, 86.400],
  ["M9", 48.060, 91.800],
  ["M9", 48.060, 97.200],
  ["M9", 42.660, 86.400],
  ["M9", 42.660, 91.800],
  ["M9", 42.660, 97.200],
  ["M9", 91.260, 86.400],
  ["M9", 91.260, 91.800],
  ["M9", 91.260, 97.200],
  ["M9", 85.860, 86.400],
  ["M9", 85.860, 91.800],
  ["M9", 85.860, 97.200],
  ["M9", 134.460, 86.400],
  ["M9", 134.460, 91.800],
  ["M9", 134.460, 97.200],
  ["M9", 129.060, 86.400],
  ["M9", 129.060, 91.800],
  ["M9", 129.060, 97.200],
  ["M9", 123.660, 86.400],
  ["M9", 123.660, 91.800],
  ["M9", 123.660, 97.200],
  ["M9", 172.260, 86.400],
  ["M9", 172.260, 91.800],
  ["M9", 172.260, 97.200],
  ["M9", 166.860, 86.400],
  ["M9", 166.860, 91.800],
  ["M9", 166.860, 97.200],
  ["M9", 161.460, 86.400],
  ["M9", 161.460, 91.800],
  ["M9", 161.460, 97.200],
  ["M9", 215.460, 86.400],
  ["M9", 215.460, 91.800],
  ["M9", 215.460, 97.200],
  ["M9", 210.060, 86.400],
  ["M9", 210.060, 91.800],
  ["M9", 210.060, 97.200],
  ["M9", 204.660, 86.400],
  ["M9", 204.660, 91.800],
  ["M9", 204.660, 97.200],
  ["M9", 253.260, 86.400],
  ["M9", 253.260, 91.800],
  ["M9", 253.260, 97.200],
  ["M9", 247.860, 86.400],
  ["M9", 247.860, 91.800],
  ["M9", 247.860, 97.200],
  ["M9", 242.460, 86.400],
  ["M9", 242.460, 91.800],
  ["M9", 242.460, 97.200],
  ["M9", 296.460, 86.400],
  ["M9", 296.460, 91.800],
  ["M9", 296.460, 97.200],
  ["M9", 291.060, 86.400],
  ["M9", 291.060, 91.800],
  ["M9", 291.060, 97.200],
  ["M9", 285.660, 86.400],
  ["M9", 285.660, 91.800],
  ["M9", 285.660, 97.200],
  ["M9", 334.260, 86.400],
  ["M9", 334.260, 91.800],
  ["M9", 334.260, 97.200],
  ["M9", 328.860, 86.400],
  ["M9", 328.860, 91.800],
  ["M9", 328.860, 97.200],
  ["M9", 323.460, 86.400],
  ["M9", 323.460, 91.800],
  ["M9", 323.460, 97.200],
  ["M9", 31.860, 129.600],
  ["M9", 31.860, 135.000],
  ["M9", 26.460, 129.600],
  ["M9", 26.460, 135.000],
  ["M9", 21.060, 129.600],
  ["M9", 21.060, 135.000],
  ["M9", 75.060, 129.600],
  ["M9", 75.060, 135.000],
  ["M9", 69.660, 129.600],
  ["M9", 69.660, 135.000],
  ["M9", 64.260, 129.600],
  ["M9", 64.260, 135.000],
  ["M9", 112.860, 129.600],
  ["M9", 112.860, 135.000],
  ["M9", 107.460, 129.600],
  ["M9", 107.460, 135.000],
  ["M9", 102.060, 129.600],
  ["M9", 102.060, 135.000],
  ["M9", 156.060, 129.600],
  ["M9", 156.060, 135.000],
  ["M9", 150.660, 129.600],
  ["M9", 150.660, 135.000],
  ["M9", 145.260, 129.600],
  ["M9", 145.260, 135.000],
  ["M9", 193.860, 129.600],
  ["M9", 193.860, 135.000],
  ["M9", 188.460, 129.600],
  ["M9", 188.460, 135.000],
  ["M9", 183.060, 129.600],
  ["M9", 183.060, 135.000],
  ["M9", 231.660, 129.600],
  ["M9", 231.660, 135.000],
  ["M9", 226.260, 129.600],
  ["M9", 226.260, 135.000],
  ["M9", 220.860, 129.600],
  ["M9", 220.860, 135.000],
  ["M9", 274.860, 129.600],
  ["M9", 274.860, 135.000],
  ["M9", 269.460, 129.600],
  ["M9", 269.460, 135.000],
  ["M9", 264.060, 129.600],
  ["M9", 264.060, 135.000],
  ["M9", 312.660, 129.600],
  ["M9", 312.660, 135.000],
  ["M9", 307.260, 129.600],
  ["M9", 307.260, 135.000],
  ["M9", 301.860, 129.600],
  ["M9", 301.860, 135.000],
  ["M9", 15.660, 167.400],
  ["M9", 15.660, 172.800],
  ["M9", 15.660, 178.200],
  ["M9", 10.260, 167.400],
  ["M9", 10.260, 172.800],
  ["M9", 10.260, 178.200],
  ["M9", 4.860, 167.400],
  ["M9", 4.860, 172.800],
  ["M9", 4.860, 178.200],
  ["M9", 53.460, 167.400],
  ["M9", 53.460, 172.800],
  ["M9", 53.460, 178.200],
  ["M9", 48.060, 167.400],
  ["M9", 48.060, 172.800],
  ["M9", 48.060, 178.200],
  ["M9", 42.660, 167.400],
  ["M9", 42.660, 172.800],
  ["M9", 42.660, 178.200],
  ["M9", 91.260, 167.400],
  ["M9", 91.260, 172.800],
  ["M9", 91.260, 178.200],
  ["M9", 85.860, 167.400],
  ["M9", 85.860, 172.800],
  ["M9", 85.860, 178.200],
  ["M9", 134.460, 167.400],
  ["M9", 134.460, 172.800],
  ["M9", 134.460, 178.200],
  ["M9", 129.060, 167.400],
  ["M9", 129.060, 172.800],
  ["M9", 129.060, 178.200],
  ["M9", 123.660, 167.400],
  ["M9", 123.660, 172.800],
  ["M9", 123.660, 178.200],
  ["M9", 172.260, 167.400],
  ["M9", 172.260, 172.800],
  ["M9", 172.260, 178.200],
  ["M9", 166.860, 167.400],
  ["M9", 166.860, 172.800],
  ["M9", 166.860, 178.200],
  ["M9", 161.460, 167.400],
  ["M9", 161.460, 172.800],
  ["M9", 161.460, 178.200],
  ["M9", 215.460, 167.400],
  ["M9", 215.460, 172.800],
  ["M9", 215.460, 178.200],
  ["M9", 210.060, 167.400],
  ["M9", 210.060, 172.800],
  ["M9", 210.060, 178.200],
  ["M9", 204.660, 167.400],
  ["M9", 204.660, 172.800],
  ["M9", 204.660, 178.200],
  ["M9", 253.260, 167.400],
  ["M9", 253.260, 172.800],
  ["M9", 253.260, 178.200],
  ["M9", 247.860, 167.400],
  ["M9", 247.860, 172.800],
  ["M9", 247.860, 178.200],
  ["M9", 242.460, 167.400],
  ["M9", 242.460, 172.800],
  ["M9", 242.460, 178.200],
  ["M9", 296.460, 167.400],
  ["M9", 296.460, 172.800],
  ["M9", 296.460, 178.200],
  ["M9", 291.060, 167.400],
  ["M9", 291.060, 172.800],
  ["M9", 291.060, 178.200],
  ["M9", 285.660, 167.400],
  ["M9", 285.660, 172.800],
  ["M9", 285.660, 178.200],
  ["M9", 334.260, 167.400],
  ["M9", 334.260, 172.800],
  ["M9", 334.260, 178.200],
  ["M9", 328.860, 167.400],
  ["M9", 328.860, 172.800],
  ["M9", 328.860, 178.200],
  ["M9", 323.460, 167.400],
  ["M9", 323.460, 172.800],
  ["M9", 323.460, 178.200],
  ["M9", 31.860, 205.200],
  ["M9", 31.860, 210.600],
  ["M9", 31.860, 216.000],
  ["M9", 26.460, 205.200],
  ["M9", 26.460, 210.600],
  ["M9", 26.460, 216.000],
  ["M9", 21.060, 205.200],
  ["M9", 21.060, 210.600],
  ["M9", 21.060, 216.000],
  ["M9", 75.060, 205.200],
  ["M9", 75.060, 210.600],
  ["M9", 75.060, 216.000],
  ["M9", 69.660, 205.200],
  ["M9", 69.660, 210.600],
  ["M9", 69.660, 216.000],
  ["M9", 64.260, 205.200],
  ["M9", 64.260, 210.600],
  ["M9", 64.260, 216.000],
  ["M9", 112.860, 205.200],
  ["M9", 112.860, 210.600],
  ["M9", 112.860, 216.000],
  ["M9", 107.460, 205.200],
  ["M9", 107.460, 210.600],
  ["M9", 107.460, 216.000],
  ["M9", 102.060, 205.200],
  ["M9", 102.060, 210.600],
  ["M9", 102.060, 216.000],
  ["M9", 156.060, 205.200],
  ["M9", 156.060, 210.600],
  ["M9", 156.060, 216.000],
  ["M9", 150.660, 205.200],
  ["M9", 150.660, 210.600],
  ["M9", 150.660, 216.000],
  ["M9", 145.260, 205.200],
  ["M9", 145.260, 210.600],
  ["M9", 145.260, 216.000],
  ["M9", 193.860, 205.200],
  ["M9", 193.860, 210.600],
  ["M9", 193.860, 216.000],
  ["M9", 188.460, 205.200],
  ["M9", 188.460, 210.600],
  ["M9", 188.460, 216.000],
  ["M9", 183.060, 205.200],
  ["M9", 183.060, 210.600],
  ["M9", 183.060, 216.000],
  ["M9", 231.660, 205.200],
  ["M9", 231.660, 210.600],
  ["M9", 231.660, 216.000],
  ["M9", 226.260, 205.200],
  ["M9", 226.260, 210.600],
  ["M9", 226.260, 216.000],
  ["M9", 220.860, 205.200],
  ["M9", 220.860, 210.600],
  ["M9", 220.860, 216.000],
  ["M9", 274.860, 205.200],
  ["M9", 274.860, 210.600],
  ["M9", 274.860, 216.000],
  ["M9", 269.460, 205.200],
  ["M9", 269.460, 210.600],
  ["M9", 269.460, 216.000],
  ["M9", 264.060, 205.200],
  ["M9", 264.060, 210.600],
  ["M9", 264.060, 216.000],
  ["M9", 312.660, 205.200],
  ["M9", 312.660, 210.600],
  ["M9", 312.660, 216.000],
  ["M9", 307.260, 205.200],
  ["M9", 307.260, 210.600],
  ["M9", 307.260, 216.000],
  ["M9", 301.860, 205.200],
  ["M9", 301.860, 210.600],
  ["M9", 301.860, 216.000],
]
sources.VSS = [
  ["M9", 34.560, 8.100],
  ["M9", 34.560, 13.500],
  ["M9", 34.560, 18.900],
  ["M9", 29.160, 8.100],
  ["M9", 29.160, 13.500],
  ["M9", 29.160, 18.900],
  ["M9", 23.760, 8.100],
  ["M9", 23.760, 13.500],
  ["M9", 23.760, 18.900],
  ["M9", 72.360, 8.100],
  ["M9", 72.360, 13.500],
  ["M9", 72.360, 18.900],
  ["M9", 66.960, 8.100],
  ["M9", 66.960, 13.500],
  ["M9", 66.960, 18.900],
  ["M9", 61.560, 8.100],
  ["M9", 61.560, 13.500],
  ["M9", 61.560, 18.900],
  ["M9", 115.560, 8.100],
  ["M9", 115.560, 13.500],
  ["M9", 115.560, 18.900],
  ["M9", 110.160, 8.100],
  ["M9", 110.160, 13.500],
  ["M9", 110.160, 18.900],
  ["M9", 104.760, 8.100],
  ["M9", 104.760, 13.500],
  ["M9", 104.760, 18.900],
  ["M9", 153.360, 8.100],
  ["M9", 153.360, 13.500],
  ["M9", 153.360, 18.900],
  ["M9", 147.960, 8.100],
  ["M9", 147.960, 13.500],
  ["M9", 147.960, 18.900],
  ["M9", 142.560, 8.100],
  ["M9", 142.560, 13.500],
  ["M9", 142.560, 18.900],
  ["M9", 191.160, 8.100],
  ["M9", 191.160, 13.500],
  ["M9", 191.160, 18.900],
  ["M9", 185.760, 8.100],
  ["M9", 185.760, 13.500],
  ["M9", 185.760, 18.900],
  ["M9", 234.360, 8.100],
  ["M9", 234.360, 13.500],
  ["M9", 234.360, 18.900],
  ["M9", 228.960, 8.100],
  ["M9", 228.960, 13.500],
  ["M9", 228.960, 18.900],
  ["M9", 223.560, 8.100],
  ["M9", 223.560, 13.500],
  ["M9", 223.560, 18.900],
  ["M9", 272.160, 8.100],
  ["M9", 272.160, 13.500],
  ["M9", 272.160, 18.900],
  ["M9", 266.760, 8.100],
  ["M9", 266.760, 13.500],
  ["M9", 266.760, 18.900],
  ["M9", 261.360, 8.100],
  ["M9", 261.360, 13.500],
  ["M9", 261.360, 18.900],
  ["M9", 315.360, 8.100],
  ["M9", 315.360, 13.500],
  ["M9", 315.360, 18.900],
  ["M9", 309.960, 8.100],
  ["M9", 309.960, 13.500],
  ["M9", 309.960, 18.900],
  ["M9", 304.560, 8.100],
  ["M9", 304.560, 13.500],
  ["M9", 304.560, 18.900],
  ["M9", 12.960, 45.900],
  ["M9", 12.960, 51.300],
  ["M9", 12.960, 56.700],
  ["M9", 7.560, 45.900],
  ["M9", 7.560, 51.300],
  ["M9", 7.560, 56.700],
  ["M9", 2.160, 45.900],
  ["M9", 2.160, 51.300],
  ["M9", 2.160, 56.700],
  ["M9", 56.160, 45.900],
  ["M9", 56.160, 51.300],
  ["M9", 56.160, 56.700],
  ["M9", 50.760, 45.900],
  ["M9", 50.760, 51.300],
  ["M9", 50.760, 56.700],
  ["M9", 45.360, 45.900],
  ["M9", 45.360, 51.300],
  ["M9", 45.360, 56.700],
  ["M9", 93.960, 45.900],
  ["M9", 93.960, 51.300],
  ["M9", 93.960, 56.700],
  ["M9", 88.560, 45.900],
  ["M9", 88.560, 51.300],
  ["M9", 88.560, 56.700],
  ["M9", 83.160, 45.900],
  ["M9", 83.160, 51.300],
  ["M9", 83.160, 56.700],
  ["M9", 131.760, 45.900],
  ["M9", 131.760, 51.300],
  ["M9", 131.760, 56.700],
  ["M9", 126.360, 45.900],
  ["M9", 126.360, 51.300],
  ["M9", 126.360, 56.700],
  ["M9", 120.960, 45.900],
  ["M9", 120.960, 51.300],
  ["M9", 120.960, 56.700],
  ["M9", 174.960, 45.900],
  ["M9", 174.960, 51.300],
  ["M9", 174.960, 56.700],
  ["M9", 169.560, 45.900],
  ["M9", 169.560, 51.300],
  ["M9", 169.560, 56.700],
  ["M9", 164.160, 45.900],
  ["M9", 164.160, 51.300],
  ["M9", 164.160, 56.700],
  ["M9", 212.760, 45.900],
  ["M9", 212.760, 51.300],
  ["M9", 212.760, 56.700],
  ["M9", 207.360, 45.900],
  ["M9", 207.360, 51.300],
  ["M9", 207.360, 56.700],
  ["M9", 201.960, 45.900],
  ["M9", 201.960, 51.300],
  ["M9", 201.960, 56.700],
  ["M9", 255.960, 45.900],
  ["M9", 255.960, 51.300],
  ["M9", 255.960, 56.700],
  ["M9", 250.560, 45.900],
  ["M9", 250.560, 51.300],
  ["M9", 250.560, 56.700],
  ["M9", 245.160, 45.900],
  ["M9", 245.160, 51.300],
  ["M9", 245.160, 56.700],
  ["M9", 293.760, 45.900],
  ["M9", 293.760, 51.300],
  ["M9", 293.760, 56.700],
  ["M9", 288.360, 45.900],
  ["M9", 288.360, 51.300],
  ["M9", 288.360, 56.700],
  ["M9", 282.960, 45.900],
  ["M9", 282.960, 51.300],
  ["M9", 282.960, 56.700],
  ["M9", 331.560, 45.900],
  ["M9", 331.560, 51.300],
  ["M9", 331.560, 56.700],
  ["M9", 326.160, 45.900],
  ["M9", 326.160, 51.300],
  ["M9", 326.160, 56.700],
  ["M9", 320.760, 45.900],
  ["M9", 320.760, 51.300],
  ["M9", 320.760, 56.700],
  ["M9", 34.560, 89.100],
  ["M9", 34.560, 94.500],
  ["M9", 34.560, 99.900],
  ["M9", 29.160, 89.100],
  ["M9", 29.160, 94.500],
  ["M9", 29.160, 99.900],
  ["M9", 23.760, 89.100],
  ["M9", 23.760, 94.500],
  ["M9", 23.760, 99.900],
  ["M9", 72.360, 89.100],
  ["M9", 72.360, 94.500],
  ["M9", 72.360, 99.900],
  ["M9", 66.960, 89.100],
  ["M9", 66.960, 94.500],
  ["M9", 66.960, 99.900],
  ["M9", 61.560, 89.100],
  ["M9", 61.560, 94.500],
  ["M9", 61.560, 99.900],
  ["M9", 115.560, 89.100],
  ["M9", 115.560, 94.500],
  ["M9", 115.560, 99.900],
  ["M9", 110.160, 89.100],
  ["M9", 110.160, 94.500],
  ["M9", 110.160, 99.900],
  ["M9", 104.760, 89.100],
  ["M9", 104.760, 94.500],
  ["M9", 104.760, 99.900],
  ["M9", 153.360, 89.100],
  ["M9", 153.360, 94.500],
  ["M9", 153.360, 99.900],
  ["M9", 147.960, 89.100],
  ["M9", 147.960, 94.500],
  ["M9", 147.960, 99.900],
  ["M9", 142.560, 89.100],
  ["M9", 142.560, 94.500],
  ["M9", 142.560, 99.900],
  ["M9", 191.160, 89.100],
  ["M9", 191.160, 94.500],
  ["M9", 191.160, 99.900],
  ["M9", 185.760, 89.100],
  ["M9", 185.760, 94.500],
  ["M9", 185.760, 99.900],
  ["M9", 234.360, 89.100],
  ["M9", 234.360, 94.500],
  ["M9", 234.360, 99.900],
  ["M9", 228.960, 89.100],
  ["M9", 228.960, 94.500],
  ["M9", 228.960, 99.900],
  ["M9", 223.560, 89.100],
  ["M9", 223.560, 94.500],
  ["M9", 223.560, 99.900],
  ["M9", 272.160, 89.100],
  ["M9", 272.160, 94.500],
  ["M9", 272.160, 99.900],
  ["M9", 266.760, 89.100],
  ["M9", 266.760, 94.500],
  ["M9", 266.760, 99.900],
  ["M9", 261.360, 89.100],
  ["M9", 261.360, 94.500],
  ["M9", 261.360, 99.900],
  ["M9", 315.360, 89.100],
  ["M9", 315.360, 94.500],
  ["M9", 315.360, 99.900],
  ["M9", 309.960, 89.100],
  ["M9", 309.960, 94.500],
  ["M9", 309.960, 99.900],
  ["M9", 304.560, 89.100],
  ["M9", 304.560, 94.500],
  ["M9", 304.560, 99.900],
  ["M9", 12.960, 126.900],
  ["M9", 12.960, 132.300],
  ["M9", 12.960, 137.700],
  ["M9", 7.560, 126.900],
  ["M9", 7.560, 132.300],
  ["M9", 7.560, 137.700],
  ["M9", 2.160, 126.900],
  ["M9", 2.160, 132.300],
  ["M9", 2.160, 137.700],
  ["M9", 56.160, 126.900],
  ["M9", 56.160, 132.300],
  ["M9", 56.160, 137.700],
  ["M9", 50.760, 126.900],
  ["M9", 50.760, 132.300],
  ["M9", 50.760, 137.700],
  ["M9", 45.360, 126.900],
  ["M9", 45.360, 132.300],
  ["M9", 45.360, 137.700],
  ["M9", 93.960, 126.900],
  ["M9", 93.960, 132.300],
  ["M9", 93.960, 137.700],
  ["M9", 88.560, 126.900],
  ["M9", 88.560, 132.300],
  ["M9", 88.560, 137.700],
  ["M9", 83.160, 126.900],
  ["M9", 83.160, 132.300],
  ["M9", 83.160, 137.700],
  ["M9", 131.760, 126.900],
  ["M9", 131.760, 132.300],
  ["M9", 131.760, 137.700],
  ["M9", 126.360, 126.900],
  ["M9", 126.360, 132.300],
  ["M9", 126.360, 137.700],
  ["M9", 120.960, 126.900],
  ["M9", 120.960, 132.300],
  ["M9", 120.960, 137.700],
  ["M9", 174.960, 126.900],
  ["M9", 174.960, 132.300],
  ["M9", 174.960, 137.700],
  ["M9", 169.560, 126.900],
  ["M9", 169.560, 132.300],
  ["M9", 169.560, 137.700],
  ["M9", 164.160, 126.900],
  ["M9", 164.160, 132.300],
  ["M9", 164.160, 137.700],
  ["M9", 212.760, 126.900],
  ["M9", 212.760, 132.300],
  ["M9", 212.760, 137.700],
  ["M9", 207.360, 126.900],
  ["M9", 207.360, 132.300],
  ["M9", 207.360, 137.700],
  ["M9", 201.960, 126.900],
  ["M9", 201.960, 132.300],
  ["M9", 201.960, 137.700],
  ["M9", 255.960, 126.900],
  ["M9", 255.960, 132.300],
  ["M9", 255.960, 137.700],
  ["M9", 250.560, 126.900],
  ["M9", 250.560, 132.300],
  ["M9", 250.560, 137.700],
  ["M9", 245.160, 126.900],
  ["M9", 245.160, 132.300],
  ["M9", 245.160, 137.700],
  ["M9", 293.760, 126.900],
  ["M9", 293.760, 132.300],
  ["M9", 293.760, 137.700],
  ["M9", 288.360, 126.900],
  ["M9", 288.360, 132.300],
  ["M9", 288.360, 137.700],
  ["M9", 282.960, 126.900],
  ["M9", 282.960, 132.300],
  ["M9", 282.960, 137.700],
  ["M9", 331.560, 126.900],
  ["M9", 331.560, 132.300],
  ["M9", 331.560, 137.700],
  ["M9", 326.160, 126.900],
  ["M9", 326.160, 132.300],
  ["M9", 326.160, 137.700],
  ["M9", 320.760, 126.900],
  ["M9", 320.760, 132.300],
  ["M9", 320.760, 137.700],
  ["M9", 34.560, 164.700],
  ["M9", 34.560, 170.100],
  ["M9", 34.560, 175.500],
  ["M9", 29.160, 164.700],
  ["M9", 29.160, 170.100],
  ["M9", 29.160, 175.500],
  ["M9", 23.760, 164.700],
  ["M9", 23.760, 170.100],
  ["M9", 23.760, 175.500],
  ["M9", 72.360, 164.700],
  ["M9", 72.360, 170.100],
  ["M9", 72.360, 175.500],
  ["M9", 66.960, 164.700],
  ["M9", 66.960, 170.100],
  ["M9", 66.960, 175.500],
  ["M9", 61.560, 164.700],
  ["M9", 61.560, 170.100],
  ["M9", 61.560, 175.500],
  ["M9", 115.560, 164.700],
  ["M9", 115.560, 170.100],
  ["M9", 115.560, 175.500],
  ["M9", 110.160, 164.700],
  ["M9", 110.160, 170.100],
  ["M9", 110.160, 175.500],
  ["M9", 104.760, 164.700],
  ["M9", 104.760, 170.100],
  ["M9", 104.760, 175.500],
  ["M9", 153.360, 164.700],
  ["M9", 153.360, 170.100],
  ["M9", 153.360, 175.500],
  ["M9", 147.960, 164.700],
  ["M9", 147.960, 170.100],
  ["M9", 147.960, 175.500],
  ["M9", 142.560, 164.700],
  ["M9", 142.560, 170.100],
  ["M9", 142.560, 175.500],
  ["M9", 191.160, 164.700],
  ["M9", 191.160, 170.100],
  ["M9", 191.160, 175.500],
  ["M9", 185.760, 164.700],
  ["M9", 185.760, 170.100],
  ["M9", 185.760, 175.500],
  ["M9", 234.360, 164.700],
  ["M9", 234.360, 170.100],
  ["M9", 234.360, 175.500],
  ["M9", 228.960, 164.700],
  ["M9", 228.960, 170.100],
  ["M9", 228.960, 175.500],
  ["M9", 223.560, 164.700],
  ["M9", 223.560, 170.100],
  ["M9", 223.560, 175.500],
  ["M9", 272.160, 164.700],
  ["M9", 272.160, 170.100],
  ["M9", 272.160, 175.500],
  ["M9", 266.760, 164.700],
  ["M9", 266.760, 170.100],
  ["M9", 266.760, 175.500],
  ["M9", 261.360, 164.700],
  ["M9", 261.360, 170.100],
  ["M9", 261.360, 175.500],
  ["M9", 315.360, 164.700],
  ["M9", 315.360, 170.100],
  ["M9", 315.360, 175.500],
  ["M9", 309.960, 164.700],
  ["M9", 309.960, 170.100],
  ["M9", 309.960, 175.500],
  ["M9", 304.560, 164.700],
  ["M9", 304.560, 170.100],
  ["M9", 304.560, 175.500],
  ["M9", 12.960, 207.900],
  ["M9", 12.960, 213.300],
  ["M9", 12.960, 218.700],
  ["M9", 7.560, 207.900],
  ["M9", 7.560, 213.300],
  ["M9", 7.560, 218.700],
  ["M9", 2.160, 207.900],
  ["M9", 2.160, 213.300],
  ["M9", 2.160, 218.700],
  ["M9", 56.160, 207.900],
  ["M9", 56.160, 213.300],
  ["M9", 56.160, 218.700],
  ["M9", 50.760, 207.900],
  ["M9", 50.760, 213.300],
  ["M9", 50.760, 218.700],
  ["M9", 45.360, 207.900],
  ["M9", 45.360, 213.300],
  ["M9", 45.360, 218.700],
  ["M9", 93.960, 207.900],
  ["M9", 93.960, 213.300],
  ["M9", 93.960, 218.700],
  ["M9", 88.560, 207.900],
  ["M9", 88.560, 213.300],
  ["M9", 88.560, 218.700],
  ["M9", 83.160, 207.900],
  ["M9", 83.160, 213.300],
  ["M9", 83.160, 218.700],
  ["M9", 131.760, 207.900],
  ["M9", 131.760, 213.300],
  ["M9", 131.760, 218.700],
  ["M9", 126.360, 207.900],
  ["M9", 126.360, 213.300],
  ["M9", 126.360, 218.700],
  ["M9", 120.960, 207.900],
  ["M9", 120.960, 213.300],
  ["M9", 120.960, 218.700],
  ["M9", 174.960, 207.900],
  ["M9", 174.960, 213.300],
  ["M9", 174.960, 218.700],
  ["M9", 169.560, 207.900],
  ["M9", 169.560, 213.300],
  ["M9", 169.560, 218.700],
  ["M9", 164.160, 207.900],
  ["M9", 164.160, 213.300],
  ["M9", 164.160, 218.700],
  ["M9", 212.760, 207.900],
  ["M9", 212.760, 213.300],
  ["M9", 212.760, 218.700],
  ["M9", 207.360, 207.900],
  ["M9", 207.360, 213.300],
  ["M9", 207.360, 218.700],
  ["M9", 201.960, 207.900],
  ["M9", 201.960, 213.300],
  ["M9", 201.960, 218.700],
  ["M9", 255.960, 207.900],
  ["M9", 255.960, 213.300],
  ["M9", 255.960, 218.700],
  ["M9", 250.560, 207.900],
  ["M9", 250.560, 213.300],
  ["M9", 250.560, 218.700],
  ["M9", 245.160, 207.900],
  ["M9", 245.160, 213.300],
  ["M9", 245.160, 218.700],
  ["M9", 293.760, 207.900],
  ["M9", 293.760, 213.300],
  ["M9", 293.760, 218.700],
  ["M9", 288.360, 207.900],
  ["M9", 288.360, 213.300],
  ["M9", 288.360, 218.700],
  ["M9", 282.960, 207.900],
  ["M9", 282.960, 213.300],
  ["M9", 282.960, 218.700],
  ["M9", 331.560, 207.900],
  ["M9", 331.560, 213.300],
  ["M9", 331.560, 218.700],
  ["M9", 326.160, 207.900],
  ["M9", 326.160, 213.300],
  ["M9", 326.160, 218.700],
  ["M9", 320.760, 207.900],
  ["M9", 320.760, 213.300],
  ["M9", 320.760, 218.700],
]
