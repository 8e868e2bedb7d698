# ----------------------------------------------------------------------
# func.sdc    Functional mode constraints of duitama_agc, 1.25 GHz grade
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF, the units of the ASAP7 libraries.
# The structure and every budget are those of the 1.125 GHz grade's
# constraints; the clk_core period, the bounds of one clk_core period and
# the scan ports' 30% share follow the grade's 800 ps period.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 800  [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]

set_clock_uncertainty -setup 25  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros carry only a typical view, so they get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds the scan enable low, which opens every clock gate
# by its own enable and selects the functional data of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds the reset bypass off, so each reset reaches the
# logic only through its two-stage synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports gain_*]
set_load 5  [get_ports {sts_valid sts_occupancy* sts_rssi* sts_subch*}]
set_load 5  [get_ports ring_out*]
set_load 5  [get_ports scan_out*]

# ----------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]

# samples
set_input_delay {*}$core_edge -max 355 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0   [get_ports smp_*]

# gain
set_output_delay {*}$core_edge -max 445 [get_ports gain_*]
set_output_delay {*}$core_edge -min 0   [get_ports gain_*]

# status stream
set_input_delay  {*}$core_edge -max 355 [get_ports sts_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports sts_ready]
set_output_delay {*}$core_edge -max 355 [get_ports {sts_valid sts_occupancy* sts_rssi* sts_subch*}]
set_output_delay {*}$core_edge -min 0   [get_ports {sts_valid sts_occupancy* sts_rssi* sts_subch*}]

# scan chains 0 to 7, idle in this mode
set_input_delay  {*}$core_edge -max 240 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 240 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

# register ring
set_input_delay  {*}$ring_edge -max 1800 [get_ports ring_in*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 1800 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out*]

# scan chain 8, idle in this mode
set_input_delay  {*}$ring_edge -max 1200 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 1200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_core_n is asynchronous and reaches only the clear pins of its
# synchronizer. Bound its wire to one clk_core period and drop hold, as
# the synchronizer absorbs any phase of the release.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_ring_n is asynchronous and reaches only the clear pins of its
# synchronizer. Bound its wire to one clk_core period and drop hold, as
# the synchronizer absorbs any phase of the release.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# ----------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# ----------------------------------------------------------------------

# Request, acknowledge and the core reset state pass two-stage
# synchronizers, and address, write data and read data are held stable
# while their qualifier is asserted. The qualifier takes at least one
# clk_core period through its synchronizer, so every crossing path is
# bounded to that period without clock latency, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Acknowledge, read data and the core reset state cross back under the
# same handshake, so they get the same bound and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
