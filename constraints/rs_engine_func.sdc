# ==========================================================================
# rs_engine_func.sdc -- rs_engine constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 937   [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The matrix SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set resets         [get_ports {core_rst_n apb_presetn}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set apb_scan_in    [get_ports {scan_in[9]}]
set apb_scan_out   [get_ports {scan_out[9]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $stream_outputs
set_load 8 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# --------------------------------------------------------------------------
# core_clk: stream interfaces
# --------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 330 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 330 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# --------------------------------------------------------------------------
# core_clk: scan chains of the core domain
# --------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 469 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 469 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# --------------------------------------------------------------------------
# apb_clk: register interface and its scan chain
# --------------------------------------------------------------------------

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

set_input_delay  {*}$apb_outside -max 5000 $apb_scan_in
set_input_delay  {*}$apb_outside -min 0    $apb_scan_in
set_output_delay {*}$apb_outside -max 5000 $apb_scan_out
set_output_delay {*}$apb_outside -min 0    $apb_scan_out

# --------------------------------------------------------------------------
# Resets and clock crossings
# --------------------------------------------------------------------------

# Both reset pins change at any time and are sampled only by their reset
# synchronizers, so they keep one core period as a bound instead of a port
# budget, and no hold check.
set_max_delay -ignore_clock_latency -from $resets 937
set_false_path -hold -from $resets

# Between core_clk and apb_clk only synchronized signals, Gray pointers and
# FIFO words held until their synchronized flag arrives may cross. They are
# bounded by one core period, so the Gray bits reach the first stage within
# one core period of each other, and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 937
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk] 937
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
