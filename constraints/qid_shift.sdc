# =============================================================================
# qid_shift.sdc : scan shift mode constraints of qid
# =============================================================================

# Times in ps, capacitance in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a gate unclocked here. SE is held at 0 on
# the gates themselves, so the gated registers' shift paths are timed like
# the rest, and each gate's enable is checked at the test clock.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
# Shift mode: the reset pins drive the resets past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Ports of the clk domain (tester, 10 ns)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set core_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 4500 $core_in
set_input_delay  {*}$core_clock -min 0    $core_in
set_output_delay {*}$core_clock -max 4500 $core_out
set_output_delay {*}$core_clock -min 0    $core_out

# -----------------------------------------------------------------------------
# Ports of the pclk domain (tester, 10 ns)
# -----------------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay  {*}$apb_clock -max 4500 $apb_in
set_input_delay  {*}$apb_clock -min 0    $apb_in
set_output_delay {*}$apb_clock -max 4500 $apb_out
set_output_delay {*}$apb_clock -min 0    $apb_out

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The tester drives clk and pclk from separate pins, so the two stay
# asynchronous in shift. No chain crosses, and the functional crossings are
# bounded by the receiving period as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]

# Crossings have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Crossings have no hold relation
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
