# ============================================================================
# tile_shift.sdc: lane tile scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]

# Every port but the clock
set tile_inputs  [get_ports {rst_n scan_en lane_index[*] seq_* bcast_q[*] v_* scan_in[*]}]
set tile_outputs [get_ports {lane_limit lane_row_valid lane_g[*] lane_alpha[*] scan_out[*]}]
set_input_delay  {*}$core_clock -max 3000 $tile_inputs
set_input_delay  {*}$core_clock -min 0    $tile_inputs
set_output_delay {*}$core_clock -max 3000 $tile_outputs
set_output_delay {*}$core_clock -min 0    $tile_outputs
