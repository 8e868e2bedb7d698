# ----------------------------------------------------------------------
# duitama_agc_1250.limits.toml    Limits of the 1.25 GHz speed grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power, estimated because the macros carry no power data. The
# figures of the 1.125 GHz grade (3.0, 2.0 and 1.5 mW) are scaled with
# the clock frequency, by 889/800.
[power]
macro_mw = { fakeregfile_64x64 = 3.34, fakeregfile_32x46 = 2.23, fakeram7_256x32 = 1.67 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.800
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

# External delays are those of the neighbours and the wires across the
# die, so they stay as in the 1.125 GHz grade.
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

# The outline of the 1.125 GHz grade, kept so that the grade drops into
# the same place on the chip
[[goal]]
figure = "die_area_um2"
max    = 22950
