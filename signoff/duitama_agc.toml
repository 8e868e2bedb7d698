# ----------------------------------------------------------------------
# duitama_agc.toml    Sign-off configuration of duitama_agc
# ----------------------------------------------------------------------

include = "signoff/duitama_agc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/duitama_agc.v"
def   = "build/flow/9_final.def"
gds   = "build/flow/duitama_agc.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the specification's
# ----------------------------------------------------------------------

# Scan ports idle in the functional mode with 30% of the clk_core period
# on each side; clocks and resets come from the same drivers as the data.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name   = "clk_*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# The tester drives and samples every port with 30% of the 10 ns shift
# period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Feed points of the bump array on M9: one site per rail every 50 um,
# VSS at 25 um from the die origin and VDD 25 um further on both axes,
# each a 16 um pad over three straps of its net in each direction. A
# point sits where each of those M9 straps crosses each M8 strap under
# the pad. Points beyond the core are left out.
[power]
sources.VSS = [
    ["M9",   20.0,   20.0], ["M9",   20.0,   25.0], ["M9",   20.0,   30.0],
    ["M9",   25.0,   20.0], ["M9",   25.0,   25.0], ["M9",   25.0,   30.0],
    ["M9",   30.0,   20.0], ["M9",   30.0,   25.0], ["M9",   30.0,   30.0],
    ["M9",   20.0,   70.0], ["M9",   20.0,   75.0], ["M9",   20.0,   80.0],
    ["M9",   25.0,   70.0], ["M9",   25.0,   75.0], ["M9",   25.0,   80.0],
    ["M9",   30.0,   70.0], ["M9",   30.0,   75.0], ["M9",   30.0,   80.0],
    ["M9",   20.0,  120.0], ["M9",   20.0,  125.0], ["M9",   25.0,  120.0],
    ["M9",   25.0,  125.0], ["M9",   30.0,  120.0], ["M9",   30.0,  125.0],
    ["M9",   70.0,   20.0], ["M9",   70.0,   25.0], ["M9",   70.0,   30.0],
    ["M9",   75.0,   20.0], ["M9",   75.0,   25.0], ["M9",   75.0,   30.0],
    ["M9",   80.0,   20.0], ["M9",   80.0,   25.0], ["M9",   80.0,   30.0],
    ["M9",   70.0,   70.0], ["M9",   70.0,   75.0], ["M9",   70.0,   80.0],
    ["M9",   75.0,   70.0], ["M9",   75.0,   75.0], ["M9",   75.0,   80.0],
    ["M9",   80.0,   70.0], ["M9",   80.0,   75.0], ["M9",   80.0,   80.0],
    ["M9",   70.0,  120.0], ["M9",   70.0,  125.0], ["M9",   75.0,  120.0],
    ["M9",   75.0,  125.0], ["M9",   80.0,  120.0], ["M9",   80.0,  125.0],
    ["M9",  120.0,   20.0], ["M9",  120.0,   25.0], ["M9",  120.0,   30.0],
    ["M9",  125.0,   20.0], ["M9",  125.0,   25.0], ["M9",  125.0,   30.0],
    ["M9",  130.0,   20.0], ["M9",  130.0,   25.0], ["M9",  130.0,   30.0],
    ["M9",  120.0,   70.0], ["M9",  120.0,   75.0], ["M9",  120.0,   80.0],
    ["M9",  125.0,   70.0], ["M9",  125.0,   75.0], ["M9",  125.0,   80.0],
    ["M9",  130.0,   70.0], ["M9",  130.0,   75.0], ["M9",  130.0,   80.0],
    ["M9",  120.0,  120.0], ["M9",  120.0,  125.0], ["M9",  125.0,  120.0],
    ["M9",  125.0,  125.0], ["M9",  130.0,  120.0], ["M9",  130.0,  125.0],
    ["M9",  170.0,   20.0], ["M9",  170.0,   25.0], ["M9",  170.0,   30.0],
    ["M9",  175.0,   20.0], ["M9",  175.0,   25.0], ["M9",  175.0,   30.0],
    ["M9",  180.0,   20.0], ["M9",  180.0,   25.0], ["M9",  180.0,   30.0],
    ["M9",  170.0,   70.0], ["M9",  170.0,   75.0], ["M9",  170.0,   80.0],
    ["M9",  175.0,   70.0], ["M9",  175.0,   75.0], ["M9",  175.0,   80.0],
    ["M9",  180.0,   70.0], ["M9",  180.0,   75.0], ["M9",  180.0,   80.0],
    ["M9",  170.0,  120.0], ["M9",  170.0,  125.0], ["M9",  175.0,  120.0],
    ["M9",  175.0,  125.0], ["M9",  180.0,  120.0], ["M9",  180.0,  125.0],
]
sources.VDD = [
    ["M9",   45.0,   45.0], ["M9",   45.0,   50.0], ["M9",   45.0,   55.0],
    ["M9",   50.0,   45.0], ["M9",   50.0,   50.0], ["M9",   50.0,   55.0],
    ["M9",   55.0,   45.0], ["M9",   55.0,   50.0], ["M9",   55.0,   55.0],
    ["M9",   45.0,   95.0], ["M9",   45.0,  100.0], ["M9",   45.0,  105.0],
    ["M9",   50.0,   95.0], ["M9",   50.0,  100.0], ["M9",   50.0,  105.0],
    ["M9",   55.0,   95.0], ["M9",   55.0,  100.0], ["M9",   55.0,  105.0],
    ["M9",   95.0,   45.0], ["M9",   95.0,   50.0], ["M9",   95.0,   55.0],
    ["M9",  100.0,   45.0], ["M9",  100.0,   50.0], ["M9",  100.0,   55.0],
    ["M9",  105.0,   45.0], ["M9",  105.0,   50.0], ["M9",  105.0,   55.0],
    ["M9",   95.0,   95.0], ["M9",   95.0,  100.0], ["M9",   95.0,  105.0],
    ["M9",  100.0,   95.0], ["M9",  100.0,  100.0], ["M9",  100.0,  105.0],
    ["M9",  105.0,   95.0], ["M9",  105.0,  100.0], ["M9",  105.0,  105.0],
    ["M9",  145.0,   45.0], ["M9",  145.0,   50.0], ["M9",  145.0,   55.0],
    ["M9",  150.0,   45.0], ["M9",  150.0,   50.0], ["M9",  150.0,   55.0],
    ["M9",  155.0,   45.0], ["M9",  155.0,   50.0], ["M9",  155.0,   55.0],
    ["M9",  145.0,   95.0], ["M9",  145.0,  100.0], ["M9",  145.0,  105.0],
    ["M9",  150.0,   95.0], ["M9",  150.0,  100.0], ["M9",  150.0,  105.0],
    ["M9",  155.0,   95.0], ["M9",  155.0,  100.0], ["M9",  155.0,  105.0],
]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_req", "u_regs.core_ack", "u_regs.core_reset_state"]
reason = "the register request, its acknowledge and the core reset state each cross through two flops of the receiving clock"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring.ring_write", "u_ring.ring_addr", "u_ring.ring_wdata"]
to       = ["u_regs.cap_write", "u_regs.cap_addr", "u_regs.cap_data"]
gated_by = ["u_regs.u_sync_req.q"]
reason   = "the ring side holds the request payload while req is high; the core copies it in the cycle its synchronized req is first seen high"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.core_rdata", "u_regs.core_error"]
to       = ["u_ring.response_data", "u_ring.response_type"]
gated_by = ["u_ring.u_sync_ack.q"]
reason   = "the core holds the read data and response type while ack is high; the ring side takes them when its synchronized ack is seen high"
