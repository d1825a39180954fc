# ============================================================================
# pfe_c0.toml
# Sign-off parts of stepping C0
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# C0 is laid out from its own synthesized netlist.
[files]
synth = "build/synth/pfe.v"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Feed points under the bumps of each rail, written by scripts/bump_sources.py
# from the C0 grid (build/pnr/c0/pdn.def). C0 has B0's outline and grid, and
# the points are B0's. Rewrite it when the outline changes.
[power]
sources.VDD = [
  ["M9", 17.120, 19.000], ["M9", 17.120, 25.000], ["M9", 17.120, 31.000], ["M9", 25.760, 19.000],
  ["M9", 25.760, 25.000], ["M9", 25.760, 31.000], ["M9", 68.960, 19.000], ["M9", 68.960, 25.000],
  ["M9", 68.960, 31.000], ["M9", 77.600, 19.000], ["M9", 77.600, 25.000], ["M9", 77.600, 31.000],
  ["M9", 120.800, 19.000], ["M9", 120.800, 25.000], ["M9", 120.800, 31.000], ["M9", 129.440, 19.000],
  ["M9", 129.440, 25.000], ["M9", 129.440, 31.000], ["M9", 172.640, 19.000], ["M9", 172.640, 25.000],
  ["M9", 172.640, 31.000], ["M9", 181.280, 19.000], ["M9", 181.280, 25.000], ["M9", 181.280, 31.000],
  ["M9", 224.480, 19.000], ["M9", 224.480, 25.000], ["M9", 224.480, 31.000], ["M9", 233.120, 19.000],
  ["M9", 233.120, 25.000], ["M9", 233.120, 31.000], ["M9", 267.680, 19.000], ["M9", 267.680, 25.000],
  ["M9", 267.680, 31.000], ["M9", 276.320, 19.000], ["M9", 276.320, 25.000], ["M9", 276.320, 31.000],
  ["M9", 319.520, 19.000], ["M9", 319.520, 25.000], ["M9", 319.520, 31.000], ["M9", 328.160, 19.000],
  ["M9", 328.160, 25.000], ["M9", 328.160, 31.000], ["M9", 17.120, 69.000], ["M9", 17.120, 75.000],
  ["M9", 17.120, 81.000], ["M9", 25.760, 69.000], ["M9", 25.760, 75.000], ["M9", 25.760, 81.000],
  ["M9", 68.960, 69.000], ["M9", 68.960, 75.000], ["M9", 68.960, 81.000], ["M9", 77.600, 69.000],
  ["M9", 77.600, 75.000], ["M9", 77.600, 81.000], ["M9", 120.800, 69.000], ["M9", 120.800, 75.000],
  ["M9", 120.800, 81.000], ["M9", 129.440, 69.000], ["M9", 129.440, 75.000], ["M9", 129.440, 81.000],
  ["M9", 172.640, 69.000], ["M9", 172.640, 75.000], ["M9", 172.640, 81.000], ["M9", 181.280, 69.000],
  ["M9", 181.280, 75.000], ["M9", 181.280, 81.000], ["M9", 224.480, 69.000], ["M9", 224.480, 75.000],
  ["M9", 224.480, 81.000], ["M9", 233.120, 69.000], ["M9", 233.120, 75.000], ["M9", 233.120, 81.000],
  ["M9", 267.680, 69.000], ["M9", 267.680, 75.000], ["M9", 267.680, 81.000], ["M9", 276.320, 69.000],
  ["M9", 276.320, 75.000], ["M9", 276.320, 81.000], ["M9", 319.520, 69.000], ["M9", 319.520, 75.000],
  ["M9", 319.520, 81.000], ["M9", 328.160, 69.000], ["M9", 328.160, 75.000], ["M9", 328.160, 81.000],
  ["M9", 17.120, 119.000], ["M9", 17.120, 125.000], ["M9", 17.120, 131.000], ["M9", 25.760, 119.000],
  ["M9", 25.760, 125.000], ["M9", 25.760, 131.000], ["M9", 68.960, 119.000], ["M9", 68.960, 125.000],
  ["M9", 68.960, 131.000], ["M9", 77.600, 119.000], ["M9", 77.600, 125.000], ["M9", 77.600, 131.000],
  ["M9", 120.800, 119.000], ["M9", 120.800, 125.000], ["M9", 120.800, 131.000], ["M9", 129.440, 119.000],
  ["M9", 129.440, 125.000], ["M9", 129.440, 131.000], ["M9", 172.640, 119.000], ["M9", 172.640, 125.000],
  ["M9", 172.640, 131.000], ["M9", 181.280, 119.000], ["M9", 181.280, 125.000], ["M9", 181.280, 131.000],
  ["M9", 224.480, 119.000], ["M9", 224.480, 125.000], ["M9", 224.480, 131.000], ["M9", 233.120, 119.000],
  ["M9", 233.120, 125.000], ["M9", 233.120, 131.000], ["M9", 267.680, 119.000], ["M9", 267.680, 125.000],
  ["M9", 267.680, 131.000], ["M9", 276.320, 119.000], ["M9", 276.320, 125.000], ["M9", 276.320, 131.000],
  ["M9", 319.520, 119.000], ["M9", 319.520, 125.000], ["M9", 319.520, 131.000], ["M9", 328.160, 119.000],
  ["M9", 328.160, 125.000], ["M9", 328.160, 131.000], ["M9", 17.120, 169.000], ["M9", 17.120, 175.000],
  ["M9", 17.120, 177.129], ["M9", 25.760, 169.000], ["M9", 25.760, 175.000], ["M9", 25.760, 177.129],
  ["M9", 68.960, 169.000], ["M9", 68.960, 175.000], ["M9", 68.960, 177.129], ["M9", 77.600, 169.000],
  ["M9", 77.600, 175.000], ["M9", 77.600, 177.129], ["M9", 120.800, 169.000], ["M9", 120.800, 175.000],
  ["M9", 120.800, 177.129], ["M9", 129.440, 169.000], ["M9", 129.440, 175.000], ["M9", 129.440, 177.129],
  ["M9", 172.640, 169.000], ["M9", 172.640, 175.000], ["M9", 172.640, 177.129], ["M9", 181.280, 169.000],
  ["M9", 181.280, 175.000], ["M9", 181.280, 177.129], ["M9", 224.480, 169.000], ["M9", 224.480, 175.000],
  ["M9", 224.480, 177.129], ["M9", 233.120, 169.000], ["M9", 233.120, 175.000], ["M9", 233.120, 177.129],
  ["M9", 267.680, 169.000], ["M9", 267.680, 175.000], ["M9", 267.680, 177.129], ["M9", 276.320, 169.000],
  ["M9", 276.320, 175.000], ["M9", 276.320, 177.129], ["M9", 319.520, 169.000], ["M9", 319.520, 175.000],
  ["M9", 319.520, 177.129], ["M9", 328.160, 169.000], ["M9", 328.160, 175.000], ["M9", 328.160, 177.129],
]
sources.VSS = [
  ["M9", 4.160, 2.151], ["M9", 4.160, 6.000], ["M9", 47.360, 2.151], ["M9", 47.360, 6.000],
  ["M9", 56.000, 2.151], ["M9", 56.000, 6.000], ["M9", 99.200, 2.151], ["M9", 99.200, 6.000],
  ["M9", 107.840, 2.151], ["M9", 107.840, 6.000], ["M9", 142.400, 2.151], ["M9", 142.400, 6.000],
  ["M9", 151.040, 2.151], ["M9", 151.040, 6.000], ["M9", 194.240, 2.151], ["M9", 194.240, 6.000],
  ["M9", 202.880, 2.151], ["M9", 202.880, 6.000], ["M9", 246.080, 2.151], ["M9", 246.080, 6.000],
  ["M9", 254.720, 2.151], ["M9", 254.720, 6.000], ["M9", 297.920, 2.151], ["M9", 297.920, 6.000],
  ["M9", 306.560, 2.151], ["M9", 306.560, 6.000], ["M9", 349.760, 2.151], ["M9", 349.760, 6.000],
  ["M9", 4.160, 44.000], ["M9", 4.160, 50.000], ["M9", 4.160, 56.000], ["M9", 47.360, 44.000],
  ["M9", 47.360, 50.000], ["M9", 47.360, 56.000], ["M9", 56.000, 44.000], ["M9", 56.000, 50.000],
  ["M9", 56.000, 56.000], ["M9", 99.200, 44.000], ["M9", 99.200, 50.000], ["M9", 99.200, 56.000],
  ["M9", 107.840, 44.000], ["M9", 107.840, 50.000], ["M9", 107.840, 56.000], ["M9", 142.400, 44.000],
  ["M9", 142.400, 50.000], ["M9", 142.400, 56.000], ["M9", 151.040, 44.000], ["M9", 151.040, 50.000],
  ["M9", 151.040, 56.000], ["M9", 194.240, 44.000], ["M9", 194.240, 50.000], ["M9", 194.240, 56.000],
  ["M9", 202.880, 44.000], ["M9", 202.880, 50.000], ["M9", 202.880, 56.000], ["M9", 246.080, 44.000],
  ["M9", 246.080, 50.000], ["M9", 246.080, 56.000], ["M9", 254.720, 44.000], ["M9", 254.720, 50.000],
  ["M9", 254.720, 56.000], ["M9", 297.920, 44.000], ["M9", 297.920, 50.000], ["M9", 297.920, 56.000],
  ["M9", 306.560, 44.000], ["M9", 306.560, 50.000], ["M9", 306.560, 56.000], ["M9", 349.760, 44.000],
  ["M9", 349.760, 50.000], ["M9", 349.760, 56.000], ["M9", 4.160, 94.000], ["M9", 4.160, 100.000],
  ["M9", 4.160, 106.000], ["M9", 47.360, 94.000], ["M9", 47.360, 100.000], ["M9", 47.360, 106.000],
  ["M9", 56.000, 94.000], ["M9", 56.000, 100.000], ["M9", 56.000, 106.000], ["M9", 99.200, 94.000],
  ["M9", 99.200, 100.000], ["M9", 99.200, 106.000], ["M9", 107.840, 94.000], ["M9", 107.840, 100.000],
  ["M9", 107.840, 106.000], ["M9", 142.400, 94.000], ["M9", 142.400, 100.000], ["M9", 142.400, 106.000],
  ["M9", 151.040, 94.000], ["M9", 151.040, 100.000], ["M9", 151.040, 106.000], ["M9", 194.240, 94.000],
  ["M9", 194.240, 100.000], ["M9", 194.240, 106.000], ["M9", 202.880, 94.000], ["M9", 202.880, 100.000],
  ["M9", 202.880, 106.000], ["M9", 246.080, 94.000], ["M9", 246.080, 100.000], ["M9", 246.080, 106.000],
  ["M9", 254.720, 94.000], ["M9", 254.720, 100.000], ["M9", 254.720, 106.000], ["M9", 297.920, 94.000],
  ["M9", 297.920, 100.000], ["M9", 297.920, 106.000], ["M9", 306.560, 94.000], ["M9", 306.560, 100.000],
  ["M9", 306.560, 106.000], ["M9", 349.760, 94.000], ["M9", 349.760, 100.000], ["M9", 349.760, 106.000],
  ["M9", 4.160, 144.000], ["M9", 4.160, 150.000], ["M9", 4.160, 156.000], ["M9", 47.360, 144.000],
  ["M9", 47.360, 150.000], ["M9", 47.360, 156.000], ["M9", 56.000, 144.000], ["M9", 56.000, 150.000],
  ["M9", 56.000, 156.000], ["M9", 99.200, 144.000], ["M9", 99.200, 150.000], ["M9", 99.200, 156.000],
  ["M9", 107.840, 144.000], ["M9", 107.840, 150.000], ["M9", 107.840, 156.000], ["M9", 142.400, 144.000],
  ["M9", 142.400, 150.000], ["M9", 142.400, 156.000], ["M9", 151.040, 144.000], ["M9", 151.040, 150.000],
  ["M9", 151.040, 156.000], ["M9", 194.240, 144.000], ["M9", 194.240, 150.000], ["M9", 194.240, 156.000],
  ["M9", 202.880, 144.000], ["M9", 202.880, 150.000], ["M9", 202.880, 156.000], ["M9", 246.080, 144.000],
  ["M9", 246.080, 150.000], ["M9", 246.080, 156.000], ["M9", 254.720, 144.000], ["M9", 254.720, 150.000],
  ["M9", 254.720, 156.000], ["M9", 297.920, 144.000], ["M9", 297.920, 150.000], ["M9", 297.920, 156.000],
  ["M9", 306.560, 144.000], ["M9", 306.560, 150.000], ["M9", 306.560, 156.000], ["M9", 349.760, 144.000],
  ["M9", 349.760, 150.000], ["M9", 349.760, 156.000],
]

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------

# C0 keeps B0's outline and every west, north and south pin of B0 on its
# edge, layer and place, in B0's order. The start holds B0's die area and
# signal pins, written by scripts/pin_def.py from B0's final DEF of release
# 1.0, and the pins stage places C0's pins from it.
[frozen]
start  = "flow/b0_pins.def"
keep   = ["pins", "pin_order", "outline"]
reason = "C0 is a new base-layer stepping in B0's outline; the pins that the slice connects to stay where B0 has them"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The small views kept in views/c0 against those that make views writes
[[rebuilt]]
committed = "views/c0/*.lef"
built     = "build/views/c0/*.lef"

[[rebuilt]]
committed = "views/c0/*.lib"
built     = "build/views/c0/*.lib"

[[rebuilt]]
committed = "views/c0/*.sdc"
built     = "build/views/c0/*.sdc"

[[rebuilt]]
committed = "views/c0/*.tsv"
built     = "build/views/c0/*.tsv"
