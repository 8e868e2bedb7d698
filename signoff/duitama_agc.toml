# ----------------------------------------------------------------------
# duitama_agc.toml    Sign-off configuration of duitama_agc
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_wide.toml"]
design  = "design.json"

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
synth = "build/synth/duitama_agc.v"
def   = "build/flow/10_eco.def"
gds   = "build/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models must equal those that make
# views builds from the routed layout; make views-abstracts renews them.
[[rebuilt]]
committed = "views/duitama_agc.lef"
built     = "build/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/duitama_agc_*.lib"
built     = "build/views/lib/duitama_agc_*.lib"
