# ----------------------------------------------------------------------
# duitama_agc.limits.toml    Sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power, estimated because the macros carry no power data
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_32x46 = 2.0, fakeram7_256x32 = 1.5 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 0.355]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "gain_*"
modes     = ["func"]
output_ns = [0.0, 0.445]
load_ff   = 10

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Cycles per frame and chain under sustained full-rate input
[[goal]]
figure = "bench_frame_cycles"
max    = 48

# Worst cycles from an overloaded sample at the pins to its backoff code
[[goal]]
figure = "bench_clip_cycles"
max    = 7

# Outline fixed at RTL freeze: a 1.5:1 core holding the routed cells, taps
# and macros of the frozen RTL (12,015 um2) at 54% utilization, 22,250 um2,
# with the 1.08 um die margin on every side
[[goal]]
figure = "die_area_um2"
max    = 22950
