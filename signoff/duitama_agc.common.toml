# ----------------------------------------------------------------------
# duitama_agc.common.toml    Sign-off settings shared by every layout
# ----------------------------------------------------------------------

# Modes, ports, macros, scan and crossings are those of release 1.0.
# Every ECO of it, every speed grade and the square outline sign off with
# the same; each configuration names its constraint folder ([vars]
# constraints) and the functional budget of its scan ports. The supply's
# feed points follow the die and stand in a file for each outline.

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the specification's
# ----------------------------------------------------------------------

# Clocks and resets come from the same drivers as the data.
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

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# The twiddle index is the product of the two 2-bit counts n3 and k1, so
# it takes only 0, 1, 2, 3, 4, 6 and 9, each with its own case item.
[[coverage.exclude]]
module = "agc_fft16"
text   = ["default: twiddle = '0;"]
reason = "the twiddle index n3 * k1 takes only the listed values 0, 1, 2, 3, 4, 6 and 9"
