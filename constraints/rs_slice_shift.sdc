# ==========================================================================
# rs_slice_shift.sdc -- rs_slice constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

# the chip's 100 MHz test clock on the core clock pin
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The accumulator SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The top's scan pins carry 5,000 ps outside the top in shift, and its route
# between a scan pin and a slice pin takes at most 1,000 ps. Every slice
# port is given that 6,000 ps outside, which leaves 3,972 ps inside.

set data_inputs  [get_ports {core_rst_n in_* coef_* bist_start scan_in[*]}]
set data_outputs [get_ports {out_* bist_busy bist_fail[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $data_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 6000 $data_inputs
set_input_delay  {*}$core_outside -min 0    $data_inputs
set_output_delay {*}$core_outside -max 6000 $data_outputs
set_output_delay {*}$core_outside -min 0    $data_outputs
