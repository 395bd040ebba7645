# ============================================================================
# shift.sdc: scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports from one source, so the two clocks are
# timed together.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers pass rst_core_n straight through in this mode
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram_32x46}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock   [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# Core-side ports, reset and test
set core_inputs  [get_ports {cap_valid cap_data[*] tdd_tx_strobe tdd_rx_strobe temp_code[*] rst_core_n scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {coef_valid coef_beat[*] coef_data[*] coef_commit scan_out[*]}]
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Register bus
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  {*}$fabric_clock -max 3000 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 3000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs
