# ==========================================================================
# rs_slice_func.sdc -- rs_slice constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The accumulator SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every data port meets one top register, in the spine next to the slice
# edge, through repeaters only. Of the 937 ps period, 28 ps is uncertainty.
# The top is given 375 ps (40%) on each side:
#
#   top register clock to output at SS           about  60 ps
#   repeated wire to or from the slice pin        up to 150 ps
#   latency difference between the levels         up to  30 ps
#   5% derate and placement margin                       135 ps
#
# The slice keeps 534 ps from pin to register, and from register to pin,
# which covers the port address path through the location map into the
# SRAM setup. Minimum delays are zero, so hold is closed inside the slice
# without credit from the top.

set data_inputs  [get_ports {core_rst_n in_* coef_* bist_start scan_in[*]}]
set data_outputs [get_ports {out_* bist_busy bist_fail[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $data_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 375 $data_inputs
set_input_delay  {*}$core_outside -min 0   $data_inputs
set_output_delay {*}$core_outside -max 375 $data_outputs
set_output_delay {*}$core_outside -min 0   $data_outputs
