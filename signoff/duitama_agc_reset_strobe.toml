# ----------------------------------------------------------------------
# duitama_agc_reset_strobe.toml    Sign-off of release 1.5.2 (metal ECO)
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_wide.toml"]

# Release 1.5.1's function with the patches of eco/reset_strobe: the
# strobe after every core reset and revision 3, at 889 ps
design = "build/reset_strobe/src/design.json"

[vars]
constraints = "constraints"
final = "build/reset_strobe/flow/13_reset"
# The base-layer digests of release 1.5.1's GDS, which the ECO starts
# from, as the ECO's build takes them
base_layers = "build/reset_strobe/flow/start_layers.txt"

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
synth = "build/reset_strobe/synth/duitama_agc.v"
def   = "$final.def"
gds   = "build/reset_strobe/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# Every cell, fill and place of release 1.5.1 stays, with its clock tree,
# pins and outline, and nothing changes on V7 to M9, which carry only the
# supply grid. M1 is not held, for the lower enclosures of the V1 vias
# onto the reconnected pins, as in release 1.5.1.
[frozen]
start  = "build/gain_strobe/flow/12_strobe.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.5.2 changes release 1.5.1's silicon in metal alone"

# Thirteen nets change their pins: three QN nets of reset_hold, the
# NOR2 of its bits 0 and 1, the write pulse, the four new nets of the
# spares, the low ties of their two clusters and the two nets of
# revision bit 0. No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max    = 13

# ----------------------------------------------------------------------
# Power goals
# ----------------------------------------------------------------------

# Release 1.4's five goals, unchanged. Sign-off's power check at TT on
# the workload. Release 1.1 (run power_11) drew 57.835 mW in the macros,
# and exact gating of the 13 macro clock pins saves 21.21 mW of it on
# the placeholder views (specification section 12.4.1): the macros may
# draw at most 57.835 less 95% of 21.21 mW.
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

# The committed abstract and timing models of release 1.5.2 must equal
# those that make reset-strobe-views builds from the ECO's layout.
[[rebuilt]]
committed = "views/reset_strobe/duitama_agc.lef"
built     = "build/reset_strobe/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/reset_strobe/duitama_agc_*.lib"
built     = "build/reset_strobe/views/lib/duitama_agc_*.lib"

# The ECO starts from a release 1.5.1 whose layers up to M1 equal the
# committed digests, and its own GDS keeps those layers as they are.
[[rebuilt]]
committed = "views/gain_strobe/base_layers.txt"
built     = "$base_layers"

[[rebuilt]]
committed = "views/reset_strobe/base_layers.txt"
built     = "build/reset_strobe/views/base_layers.txt"
