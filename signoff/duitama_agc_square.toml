# ----------------------------------------------------------------------
# duitama_agc_square.toml    Sign-off of release 2.0 (square outline)
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_square.toml"]

# Revision 3 of the function, from its patched copy, at 889 ps on the
# square outline
design = "build/reset_strobe/src/design.json"

[vars]
constraints = "constraints"
# The final layout; trials of the build's stages give another with -D
final = "build/square/flow/11_recover"
# The base-layer digests of the rebuilt layout; the moved-cell case gives
# another with -D
base_layers = "build/square/views/base_layers.txt"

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
synth = "build/square/synth/duitama_agc.v"
def   = "$final.def"
gds   = "build/square/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Power goals
# ----------------------------------------------------------------------

# Release 1.4's five goals, unchanged. Sign-off's power check at TT on
# the workload. Release 1.1 (run
# power_11) drew 57.835 mW in the macros, and exact gating of the 13
# macro clock pins saves 21.21 mW of it on the placeholder views
# (specification section 12.4.1): the macros may draw at most 57.835
# less 95% of 21.21 mW.
[[goal]]
figure = "macro_power_mw"
max    = 37.685

# The standard cells may draw at most 90% of release 1.1's 25.925 mW.
[[goal]]
figure = "std_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 23.332

# The sum of the two bounds above
[[goal]]
figure = "power_mw"
max    = 61.017

# Release 1.3's clock network (4.501 mW, run lp_record) plus 2%
[[goal]]
figure = "clock_power_mw"
max    = 4.591

# Release 1.1's leakage (0.940 mW, run power_11)
[[goal]]
figure = "leakage_power_mw"
max    = 0.940

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models of release 2.0 must equal
# those that make GRADE=square views builds from its routed layout.
[[rebuilt]]
committed = "views/square/duitama_agc.lef"
built     = "build/square/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/square/duitama_agc_*.lib"
built     = "build/square/views/lib/duitama_agc_*.lib"

# The committed digests of the layers up to M1 must equal those of the
# rebuilt GDS, so a clean checkout rebuilds the base that was released.
[[rebuilt]]
committed = "views/square/base_layers.txt"
built     = "$base_layers"
