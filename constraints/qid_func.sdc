# =============================================================================
# qid_func.sdc : functional mode constraints of qid
# =============================================================================

# Times in ps, capacitance in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 941   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan shift off, reset synchronizers in circuit
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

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
# Ingress stream (clk, abutting classifier)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set ingress_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set ingress_out [get_ports s_axis_tready]
set_input_delay  {*}$core_clock -max 375 $ingress_in
set_input_delay  {*}$core_clock -min 0   $ingress_in
set_output_delay {*}$core_clock -max 375 $ingress_out
set_output_delay {*}$core_clock -min 0   $ingress_out

# -----------------------------------------------------------------------------
# Egress stream (clk, TLS parser across the die)
# -----------------------------------------------------------------------------

set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set egress_in  [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 470 $egress_out
set_output_delay {*}$core_clock -min 0   $egress_out
set_input_delay  {*}$core_clock -max 470 $egress_in
set_input_delay  {*}$core_clock -min 0   $egress_in

# -----------------------------------------------------------------------------
# Registers (pclk, APB)
# -----------------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 4500 $apb_in
set_input_delay  {*}$apb_clock -min 0    $apb_in
set_output_delay {*}$apb_clock -max 4500 $apb_out
set_output_delay {*}$apb_clock -min 0    $apb_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are timed from the source of their own clock, and then bounded
# below. set_max_delay -ignore_clock_latency drops the latency of the
# capturing clock but not that of a reference pin, which would charge the
# whole insertion delay to the combinational reset paths to the outputs.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n asserts asynchronously, is released through synchronizers in both
# domains and cuts the stream handshakes at once. Each path is bounded by the
# period of the clock that receives it.
set_max_delay 941   -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]

# presetn likewise, for the APB side, its image in the core and apb_pready
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
set_max_delay 941   -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]

# Reset assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing is a synchronized request or
# acknowledge, or data held stable while one is open, so each path is bounded
# by the period of the receiving clock.
set_max_delay 941   -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]

# Crossings have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Crossings have no hold relation
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# scan_en = 0 deselects every scan input in func, so scan_in has no budget
# of its own. It is timed from the mean arrival of its chain's clock, which
# keeps the first flop of every chain constrained, with 0 ps early and 100 ps
# late: the clock-to-output and port buffer of a driving register at the chip
# level, since a late bound of 0 would stand for an ideal driver. Every
# scan_out is gated by scan_en and stays low without a check.
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_apb  [get_ports {scan_in[15]}]
set_input_delay {*}$core_clock -min 0   $scan_core
set_input_delay {*}$core_clock -max 100 $scan_core
set_input_delay {*}$apb_clock  -min 0   $scan_apb
set_input_delay {*}$apb_clock  -max 100 $scan_apb
