# ============================================================================
# pfe_eco1.toml
# Sign-off configuration of ECO 1 on A0 and B0
# ============================================================================

include = ["signoff/pfe.limits.toml", "signoff/pfe_$stepping.toml"]
design  = "eco/design.json"
name    = "pfe-$stepping"

[vars]
stepping = "a0e1"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------

# The netlist that each stepping is compared with stands in its own file:
# A0E1's from synthesis of the patched RTL, B0E1's the final netlist of A0E1.
[files]
def   = "build/pnr/$stepping/final.def"
gds   = "build/pnr/$stepping/final.gds"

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
patch = "tests/faults/eco1_sweep_early_lookups.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_zero_acts_as_one.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The frozen comparison counts the ECO's changes against the 1.0 layout. The
# script adds one gate and rewires six nets, and the router may take one or
# two neighbours along.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 8
