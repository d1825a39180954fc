kind = "block"
kit  = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeram_256x128    = 2.0
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeram7_64x28     = 1.0

[timing]
max_delay_ns = 2.5

[[timing.clock]]
name           = ["clk_llc"]
modes          = ["func"]
period_ns      = 0.8928
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name     = ["acc0_*", "acc1_*", "evict_*"]
modes    = ["func"]
input_ns = [0.0, 0.36]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["pf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[goal]]
figure = "bench_accesses_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_lookups_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_drain_cycles"
max    = 32

[[goal]]
figure = "bench_trigger_latency_cycles"
max    = 9

# First outline: die of 368.33 x 179.28 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max    = 66035
