# ----------------------------------------------------------------------
# duitama_agc_lp.toml    Sign-off of the low-power build (release 1.3)
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_wide.toml"]

# The function of release 1.1, from its patched copy, at 889 ps
design = "build/gain_limit/src/design.json"

[vars]
constraints = "constraints"
# The final layout; trials of the build's stages give another with -D
final = "build/lp/flow/11_recover"

# Scan ports idle in the functional mode with 30% of the clk_core period
# on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[files]
synth = "build/lp/synth/duitama_agc.v"
def   = "$final.def"
gds   = "build/lp/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Power goals
# ----------------------------------------------------------------------

# Release 1.1 at TT on the workload (run power_11, the sign-off's power
# check on its routed layout): 83.760 mW in all, 57.835 mW of it in the
# macros, so 25.925 mW in the standard cells; clock 5.446 mW, leakage
# 0.940 mW. The standard cells may draw at most 90% of theirs, and the
# clock and the leakage may not rise by more than 2%.
[[goal]]
figure = "std_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 23.332

[[goal]]
figure = "clock_power_mw"
max    = 5.554

[[goal]]
figure = "leakage_power_mw"
max    = 0.959

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models of release 1.3 must equal
# those that make GRADE=lp views builds from its routed layout.
[[rebuilt]]
committed = "views/lp/duitama_agc.lef"
built     = "build/lp/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/lp/duitama_agc_*.lib"
built     = "build/lp/views/lib/duitama_agc_*.lib"
