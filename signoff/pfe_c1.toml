# ============================================================================
# pfe_c1.toml
# Sign-off configuration of stepping C1
# ============================================================================

include = ["signoff/pfe.limits.toml"]
design  = "eco/c1/design.json"
name    = "pfe-c1"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# C1 is C0's final layout changed in metal. It is compared with the netlist
# synthesized from C1's RTL.
[files]
synth = "build/c1/synth/pfe.v"
def   = "build/pnr/c1/final.def"
gds   = "build/pnr/c1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_llc_n"]
to     = ["u_llc_reset_sync.stage1"]
reason = "asynchronous reset input, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset_sync.stage1"]
reason = "asynchronous reset input, asserted and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_endpoint.cfg_request", "u_reg_block.llc_acknowledge", "u_reg_block.llc_in_reset"]
reason = "request and acknowledge levels of the four-phase handshake and the clk_llc reset status, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_endpoint.request_address", "u_cfg_endpoint.request_data", "u_cfg_endpoint.request_write"]
reason = "request fields load no later than the edge that raises the request and hold until the next request, and clk_llc takes them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.response_data", "u_reg_block.response_error"]
reason = "response fields load on the edge that raises the acknowledge and hold until the next request, and clk_cfg takes them only once the synchronized acknowledge is high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg flops to clk_llc flops"

[[allow]]
what   = "unread_input"
names  = ["cfg_in_data[16]", "cfg_in_data[17]", "cfg_in_data[18]", "cfg_in_data[19]", "cfg_in_data[20]",
          "cfg_in_data[21]", "cfg_in_data[22]", "cfg_in_data[23]", "cfg_in_data[24]", "cfg_in_data[25]",
          "cfg_in_data[26]", "cfg_in_data[27]", "cfg_in_data[28]", "cfg_in_data[29]", "cfg_in_data[30]"]
reason = "reserved and error bits of a request header, and no register holds more than seven bits of a data word"

[[allow]]
what   = "unread_input"
names  = ["evict_line[0]", "evict_line[1]", "evict_line[2]", "evict_line[3]", "evict_line[4]", "evict_line[5]"]
reason = "an eviction ends the generation of the whole region, so the line offset is not used"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[fault]]
patch = "tests/faults/c1_sweep_early_lookups.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c1_replaced_not_trained.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c1_lone_region_replaced.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Feed points under the bumps of each rail, written by scripts/bump_sources.py
# from the C0 grid (build/pnr/c0/pdn.def). C1 has C0's grid, and the points
# are B0's. Rewrite it when the outline changes.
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

# C1 changes C0's final layout in metal alone. Every cell, fill and decap
# included, keeps its master and place, and the wires and vias of the supply
# layers V7 to M9 stay as C0 has them. M1 is left out, since each pin that the
# change reaches takes a new V1 via, which the check counts on M1 (Parsnip-PFE
# Design Plan, section 7.14).
[frozen]
start  = "build/pnr/c0/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "C1 is a metal-only stepping of C0: its masks below M2 and its supply layers are C0's"

# ----------------------------------------------------------------------------
# Metal-only limits
# ----------------------------------------------------------------------------

# The change uses C0's spare cells alone.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
