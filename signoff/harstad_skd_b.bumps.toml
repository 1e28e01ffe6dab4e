# Supply feed points at the bump sites, written by scripts/bump_sites.tcl
# from 2_floorplan.odb. Regenerate with 'make bump-sites DESIGN=harstad_skd_b'; do not edit.

[power.sources]
VDD = [
  ["M9", 24.400, 17.000],
  ["M9", 24.400, 25.000],
  ["M9", 24.400, 33.000],
  ["M9", 24.400, 67.000],
  ["M9", 24.400, 75.000],
  ["M9", 24.400, 83.000],
  ["M9", 24.400, 117.000],
  ["M9", 24.400, 125.000],
  ["M9", 24.400, 133.000],
  ["M9", 24.400, 167.000],
  ["M9", 24.400, 175.000],
  ["M9", 24.400, 183.000],
  ["M9", 24.400, 217.000],
  ["M9", 24.400, 225.000],
  ["M9", 24.400, 233.000],
  ["M9", 67.600, 17.000],
  ["M9", 67.600, 25.000],
  ["M9", 67.600, 33.000],
  ["M9", 67.600, 67.000],
  ["M9", 67.600, 75.000],
  ["M9", 67.600, 83.000],
  ["M9", 67.600, 117.000],
  ["M9", 67.600, 125.000],
  ["M9", 67.600, 133.000],
  ["M9", 67.600, 167.000],
  ["M9", 67.600, 175.000],
  ["M9", 67.600, 183.000],
  ["M9", 67.600, 217.000],
  ["M9", 67.600, 225.000],
  ["M9", 67.600, 233.000],
  ["M9", 132.400, 17.000],
  ["M9", 132.400, 25.000],
  ["M9", 132.400, 33.000],
  ["M9", 132.400, 67.000],
  ["M9", 132.400, 75.000],
  ["M9", 132.400, 83.000],
  ["M9", 132.400, 117.000],
  ["M9", 132.400, 125.000],
  ["M9", 132.400, 133.000],
  ["M9", 132.400, 167.000],
  ["M9", 132.400, 175.000],
  ["M9", 132.400, 183.000],
  ["M9", 132.400, 217.000],
  ["M9", 132.400, 225.000],
  ["M9", 132.400, 233.000],
]
VSS = [
  ["M9", 56.800, 42.000],
  ["M9", 56.800, 50.000],
  ["M9", 56.800, 58.000],
  ["M9", 56.800, 92.000],
  ["M9", 56.800, 100.000],
  ["M9", 56.800, 108.000],
  ["M9", 56.800, 142.000],
  ["M9", 56.800, 150.000],
  ["M9", 56.800, 158.000],
  ["M9", 56.800, 192.000],
  ["M9", 56.800, 200.000],
  ["M9", 56.800, 208.000],
  ["M9", 56.800, 242.000],
  ["M9", 56.800, 250.000],
  ["M9", 56.800, 258.000],
  ["M9", 100.000, 42.000],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 58.000],
  ["M9", 100.000, 92.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 108.000],
  ["M9", 100.000, 142.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 158.000],
  ["M9", 100.000, 192.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 208.000],
  ["M9", 100.000, 242.000],
  ["M9", 100.000, 250.000],
  ["M9", 100.000, 258.000],
]
