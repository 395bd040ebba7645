# ============================================================================
# tile_func.sdc: lane tile functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 678.168 [get_ports clk_core]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# The top's register and wire take 400 ps of each hop between the levels,
# which leaves the tile 258 ps for its gates and setup behind an input, and
# for clock-to-output and its buffer ahead of an output.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk_core]

# Sequencer, broadcast operand and v from the spine
set spine_inputs [get_ports {seq_p1_valid seq_p2_valid seq_init_valid seq_group[*] seq_col[*]
                             seq_s[*] seq_p0[*] bcast_q[*] v_valid v_mant[*] v_tshift[*] v_hshift[*] v_limit}]
set_input_delay  {*}$core_clock -max 400 $spine_inputs
set_input_delay  {*}$core_clock -min 0   $spine_inputs

# The lane's clock gate stands at the root of the tile's tree, about 180 ps
# ahead of the registers' mean arrival, so its enable gets 250 ps at the top
# in place of 400.
set_input_delay  {*}$core_clock -max 250 [get_ports seq_lane_enable]
set_input_delay  {*}$core_clock -min 0   [get_ports seq_lane_enable]

# Lane terms to the gain unit
set lane_outputs [get_ports {lane_limit lane_row_valid lane_g[*] lane_alpha[*]}]
set_output_delay {*}$core_clock -max 400 $lane_outputs
set_output_delay {*}$core_clock -min 0   $lane_outputs

# Synchronized core reset and the static lane number, from the top
set_input_delay  {*}$core_clock -max 400 [get_ports {rst_n lane_index[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {rst_n lane_index[*]}]

# Test ports
set_input_delay  {*}$core_clock -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]
