# ----------------------------------------------------------------------
# duitama_agc_1250.toml    Sign-off of the 1.25 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc_1250.limits.toml", "signoff/duitama_agc.common.toml",
           "signoff/duitama_agc.feed_wide.toml"]

# The function of release 1.1, from its patched copy, with clk_core at
# 800 ps (make GRADE=1250 grade-design)
design = "build/g1250/design.json"

[vars]
constraints = "constraints/1250"

# Scan ports idle in the functional mode with 30% of the clk_core period
# on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[files]
synth = "build/g1250/synth/duitama_agc.v"
def   = "build/g1250/flow/10_eco.def"
gds   = "build/g1250/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The committed abstract and timing models of the grade must equal those
# that make GRADE=1250 views builds from its routed layout.
[[rebuilt]]
committed = "views/1250/duitama_agc.lef"
built     = "build/g1250/views/duitama_agc.lef"

[[rebuilt]]
committed = "views/1250/duitama_agc_*.lib"
built     = "build/g1250/views/lib/duitama_agc_*.lib"
