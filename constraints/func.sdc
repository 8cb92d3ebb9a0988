# ============================================================================
# func.sdc
# Functional-mode constraints of dice
# ============================================================================

set core_period 8.333
set ctl_period  16.666

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk  -period $ctl_period  [get_ports ctl_clk]

# ctl_clk is core_clk divided by 2 outside the block, so its edge reaches the
# port 0 to 0.5 ns after the matching core_clk edge. Both clocks are timed
# together on the nearest edge pair.
set_clock_latency -source -early 0.0 [get_clocks ctl_clk]
set_clock_latency -source -late  0.5 [get_clocks ctl_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks ctl_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ctl_clk]

# Paths between the clocks carry the divider's uncertainty in both directions.
set_clock_uncertainty -setup 0.50 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 0.50 -from [get_clocks ctl_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold  0.05 -from [get_clocks ctl_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the reset bypass and the scan shift path are off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set stream_ports  [get_ports {s_axis_smp_* s_axis_cls_*}]
set result_ports  [get_ports {m_axis_res_*}]
set control_ports [get_ports {s_axil_*}]
set other_ports   [get_ports {core_clk ctl_clk core_rst_n ctl_rst_n scan_*}]

set_load 0.030 $stream_ports
set_load 0.010 $result_ports
set_load 0.020 $control_ports
set_load 0.020 $other_ports

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

# sample and class streams, DMA across the die
set stream_inputs  [get_ports {s_axis_smp_tdata* s_axis_smp_tuser* s_axis_smp_tlast s_axis_smp_tvalid
                               s_axis_cls_tdata* s_axis_cls_tlast s_axis_cls_tvalid}]
set stream_outputs [get_ports {s_axis_smp_tready s_axis_cls_tready}]
set_input_delay  {*}$core_outside -max 3.7 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.7 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# results, post-filter adjacent
set result_inputs  [get_ports {m_axis_res_tready}]
set result_outputs [get_ports {m_axis_res_tdata* m_axis_res_tuser* m_axis_res_tlast m_axis_res_tvalid}]
set_input_delay  {*}$core_outside -max 3.3 $result_inputs
set_input_delay  {*}$core_outside -min 0.0 $result_inputs
set_output_delay {*}$core_outside -max 3.3 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AXI4-Lite, against ctl_clk
set control_inputs  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                                s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$ctl_outside -max 8.3 $control_inputs
set_input_delay  {*}$ctl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctl_outside -max 8.3 $control_outputs
set_output_delay {*}$ctl_outside -min 0.0 $control_outputs

# scan, a quarter of the period; chain 0 holds the ctl_clk registers
set scan_core_inputs  [get_ports {scan_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay  {*}$ctl_outside  -max [expr {0.25 * $ctl_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$ctl_outside  -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ctl_outside  -max [expr {0.25 * $ctl_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$ctl_outside  -min 0.0 [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and released through their own synchronizers.
# The bound keeps the port's wire to every reset pin within one core_clk
# cycle, and no hold check applies to an unclocked input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]
