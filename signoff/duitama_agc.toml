# ----------------------------------------------------------------------
# duitama_agc.toml    Sign-off configuration of duitama_agc
# ----------------------------------------------------------------------

include = ["signoff/duitama_agc.limits.toml", "signoff/duitama_agc.common.toml"]
design  = "design.json"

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
