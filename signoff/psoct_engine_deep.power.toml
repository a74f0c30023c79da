# Power of the deep-range derivative's layout (psoct_engine_150_deep): the workload, and the sources
# where the top level feeds the grid of its 4:1 strip
# The workload is the derivative's sustained run. The top level feeds each TopMetal1 strap at its
# north and south ends, as for the other layouts. The lists below are written by
# scripts/power_sources.py from the derivative's DEF (its straps are laid at the floorplan).
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 117.24, 1.0], ["TopMetal1", 117.24, 1212.38],
  ["TopMetal1", 268.44, 1.0], ["TopMetal1", 268.44, 1212.38],
  ["TopMetal1", 419.64, 1.0], ["TopMetal1", 419.64, 1212.38],
  ["TopMetal1", 570.84, 1.0], ["TopMetal1", 570.84, 1212.38],
  ["TopMetal1", 722.04, 1.0], ["TopMetal1", 722.04, 1212.38],
  ["TopMetal1", 873.24, 1.0], ["TopMetal1", 873.24, 1212.38],
  ["TopMetal1", 1024.44, 1.0], ["TopMetal1", 1024.44, 1212.38],
  ["TopMetal1", 1175.64, 1.0], ["TopMetal1", 1175.64, 1212.38],
  ["TopMetal1", 1326.84, 1.0], ["TopMetal1", 1326.84, 1212.38],
  ["TopMetal1", 1478.04, 1.0], ["TopMetal1", 1478.04, 1212.38],
  ["TopMetal1", 1629.24, 1.0], ["TopMetal1", 1629.24, 1212.38],
  ["TopMetal1", 1780.44, 1.0], ["TopMetal1", 1780.44, 1212.38],
  ["TopMetal1", 1931.64, 1.0], ["TopMetal1", 1931.64, 1212.38],
  ["TopMetal1", 2082.84, 1.0], ["TopMetal1", 2082.84, 1212.38],
  ["TopMetal1", 2234.04, 1.0], ["TopMetal1", 2234.04, 1212.38],
  ["TopMetal1", 2385.24, 1.0], ["TopMetal1", 2385.24, 1212.38],
  ["TopMetal1", 2536.44, 1.0], ["TopMetal1", 2536.44, 1212.38],
  ["TopMetal1", 2687.64, 1.0], ["TopMetal1", 2687.64, 1212.38],
  ["TopMetal1", 2838.84, 1.0], ["TopMetal1", 2838.84, 1212.38],
  ["TopMetal1", 2990.04, 1.0], ["TopMetal1", 2990.04, 1212.38],
  ["TopMetal1", 3141.24, 1.0], ["TopMetal1", 3141.24, 1212.38],
  ["TopMetal1", 3292.44, 1.0], ["TopMetal1", 3292.44, 1212.38],
  ["TopMetal1", 3443.64, 1.0], ["TopMetal1", 3443.64, 1212.38],
  ["TopMetal1", 3594.84, 1.0], ["TopMetal1", 3594.84, 1212.38],
  ["TopMetal1", 3746.04, 1.0], ["TopMetal1", 3746.04, 1212.38],
  ["TopMetal1", 3897.24, 1.0], ["TopMetal1", 3897.24, 1212.38],
  ["TopMetal1", 4048.44, 1.0], ["TopMetal1", 4048.44, 1212.38],
  ["TopMetal1", 4199.64, 1.0], ["TopMetal1", 4199.64, 1212.38],
  ["TopMetal1", 4350.84, 1.0], ["TopMetal1", 4350.84, 1212.38],
  ["TopMetal1", 4502.04, 1.0], ["TopMetal1", 4502.04, 1212.38],
  ["TopMetal1", 4653.24, 1.0], ["TopMetal1", 4653.24, 1212.38],
  ["TopMetal1", 4804.44, 1.0], ["TopMetal1", 4804.44, 1212.38],
]
sources.VSS = [
  ["TopMetal1", 41.64, 1.0], ["TopMetal1", 41.64, 1212.38],
  ["TopMetal1", 192.84, 1.0], ["TopMetal1", 192.84, 1212.38],
  ["TopMetal1", 344.04, 1.0], ["TopMetal1", 344.04, 1212.38],
  ["TopMetal1", 495.24, 1.0], ["TopMetal1", 495.24, 1212.38],
  ["TopMetal1", 646.44, 1.0], ["TopMetal1", 646.44, 1212.38],
  ["TopMetal1", 797.64, 1.0], ["TopMetal1", 797.64, 1212.38],
  ["TopMetal1", 948.84, 1.0], ["TopMetal1", 948.84, 1212.38],
  ["TopMetal1", 1100.04, 1.0], ["TopMetal1", 1100.04, 1212.38],
  ["TopMetal1", 1251.24, 1.0], ["TopMetal1", 1251.24, 1212.38],
  ["TopMetal1", 1402.44, 1.0], ["TopMetal1", 1402.44, 1212.38],
  ["TopMetal1", 1553.64, 1.0], ["TopMetal1", 1553.64, 1212.38],
  ["TopMetal1", 1704.84, 1.0], ["TopMetal1", 1704.84, 1212.38],
  ["TopMetal1", 1856.04, 1.0], ["TopMetal1", 1856.04, 1212.38],
  ["TopMetal1", 2007.24, 1.0], ["TopMetal1", 2007.24, 1212.38],
  ["TopMetal1", 2158.44, 1.0], ["TopMetal1", 2158.44, 1212.38],
  ["TopMetal1", 2309.64, 1.0], ["TopMetal1", 2309.64, 1212.38],
  ["TopMetal1", 2460.84, 1.0], ["TopMetal1", 2460.84, 1212.38],
  ["TopMetal1", 2612.04, 1.0], ["TopMetal1", 2612.04, 1212.38],
  ["TopMetal1", 2763.24, 1.0], ["TopMetal1", 2763.24, 1212.38],
  ["TopMetal1", 2914.44, 1.0], ["TopMetal1", 2914.44, 1212.38],
  ["TopMetal1", 3065.64, 1.0], ["TopMetal1", 3065.64, 1212.38],
  ["TopMetal1", 3216.84, 1.0], ["TopMetal1", 3216.84, 1212.38],
  ["TopMetal1", 3368.04, 1.0], ["TopMetal1", 3368.04, 1212.38],
  ["TopMetal1", 3519.24, 1.0], ["TopMetal1", 3519.24, 1212.38],
  ["TopMetal1", 3670.44, 1.0], ["TopMetal1", 3670.44, 1212.38],
  ["TopMetal1", 3821.64, 1.0], ["TopMetal1", 3821.64, 1212.38],
  ["TopMetal1", 3972.84, 1.0], ["TopMetal1", 3972.84, 1212.38],
  ["TopMetal1", 4124.04, 1.0], ["TopMetal1", 4124.04, 1212.38],
  ["TopMetal1", 4275.24, 1.0], ["TopMetal1", 4275.24, 1212.38],
  ["TopMetal1", 4426.44, 1.0], ["TopMetal1", 4426.44, 1212.38],
  ["TopMetal1", 4577.64, 1.0], ["TopMetal1", 4577.64, 1212.38],
  ["TopMetal1", 4728.84, 1.0], ["TopMetal1", 4728.84, 1212.38],
]
