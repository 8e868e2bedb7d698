# ----------------------------------------------------------------------
# duitama_agc_gain_limit.toml    Sign-off of the GAIN limit ECO
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_wide.toml"]

# The patched copy of the RTL, model, vectors and bench
design = "build/gain_limit/src/design.json"

[vars]
constraints = "constraints"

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
synth = "build/gain_limit/synth/duitama_agc.v"
def   = "build/gain_limit/flow/10_eco.def"
gds   = "build/gain_limit/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

# The ECO starts from the routed layout of release 1.0. Only new cells
# are placed, into free sites, and the clock tree is not touched.
[frozen]
start  = "build/flow/10_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer906"]
reason = "rebuffer906 inverted the write code for the gain control alone; its loads take the limited code from the ECO's inverter"

# ----------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------

# Estimate before the first run: 21 inverters of the register values,
# 3 comparators of 23 cells, 2 select gates, 14 cells of the output
# selection and up to 7 output inverters make 113 cells. Nets: one for
# each new cell, the 21 register outputs that gain a load and about 20
# nets that lose the moved pins make about 155.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 226

[[goal]]
figure = "nets_rerouted"
max    = 310

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models of release 1.1 must equal
# those that make gain-limit-views builds from the ECO's layout.
[[rebuilt]]
committed = "views/gain_limit/duitama_agc.lef"
built     = "build/gain_limit/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/gain_limit/duitama_agc_*.lib"
built     = "build/gain_limit/views/lib/duitama_agc_*.lib"
