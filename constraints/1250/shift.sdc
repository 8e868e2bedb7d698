# ----------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of duitama_agc, 1.25 GHz grade
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF, the units of the ASAP7 libraries.
# The structure and every budget are those of the 1.125 GHz grade's
# constraints; the clk_core period, the bounds of one clk_core period and
# the scan ports' 30% share follow the grade's 800 ps period.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester shifts both domains at 100 MHz, and each chain stays in one domain.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 100 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_ring}]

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

# Shift holds the scan enable high, which selects the scan input of every
# scan flop and holds every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Shift holds the reset bypass on, so the reset pins drive the logic
# directly from the tester.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released for the whole shift, so the
# reset paths carry no transition in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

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

# scan chains 0 to 7, with 30% of the shift period on each side for the tester
set_input_delay  {*}$core_edge -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# functional ports, held by the tester
set_input_delay  {*}$core_edge -max 3000 [get_ports {smp_* sts_ready}]
set_input_delay  {*}$core_edge -min 0    [get_ports {smp_* sts_ready}]
set_output_delay {*}$core_edge -max 3000 [get_ports {gain_* sts_valid sts_occupancy* sts_rssi* sts_subch*}]
set_output_delay {*}$core_edge -min 0    [get_ports {gain_* sts_valid sts_occupancy* sts_rssi* sts_subch*}]

# ----------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------

set ring_edge [at_mean_arrival clk_ring]

# scan chain 8
set_input_delay  {*}$ring_edge -max 3000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[8]}]

# register ring, held by the tester
set_input_delay  {*}$ring_edge -max 3000 [get_ports ring_in*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 3000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# ----------------------------------------------------------------------

# No chain crosses a domain, and the functional crossings pass two-stage
# synchronizers under a handshake. Their paths keep the functional bound
# of one clk_core period without clock latency, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The return direction of the same handshake gets the same bound and no
# hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
