# ============================================================================
# func.sdc: functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 678.168 [get_ports clk_core]
create_clock -name clk_fabric -period 2500    [get_ports hclk]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are not bypassed in functional mode
set_case_analysis 0 [get_ports scan_mode]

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

# Capture input, west edge
set_input_delay  {*}$core_clock -max 270 [get_ports {cap_valid cap_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {cap_valid cap_data[*]}]

# Coefficient bus, west edge
set_output_delay {*}$core_clock -max 270 [get_ports {coef_valid coef_beat[*] coef_data[*] coef_commit}]
set_output_delay {*}$core_clock -min 0   [get_ports {coef_valid coef_beat[*] coef_data[*] coef_commit}]

# Slot timing and temperature, south edge
set_input_delay  {*}$core_clock -max 370 [get_ports {tdd_tx_strobe tdd_rx_strobe temp_code[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {tdd_tx_strobe tdd_rx_strobe temp_code[*]}]

# Register bus, south edge
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# Test ports
set_input_delay  {*}$core_clock -max 370 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_clock -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# The zero input delay only gives the bound below a start, since a timer
# traces no path from an input without one.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]

# rst_core_n is asynchronous and reaches only the first stage of its reset
# synchronizer, so its delay is bounded to one core cycle and not held.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports rst_core_n]
# The reset synchronizer takes rst_core_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Register bus crossing
# ----------------------------------------------------------------------------

# Fabric to core: the request level and the reset state enter two-stage
# synchronizers, and the holding registers are read only after the request
# has passed its synchronizer, so one core cycle bounds every path.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Fabric to core: the handshake makes every path asynchronous, so none is held.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core to fabric: the acknowledge level, the reset state and the interrupt
# level enter two-stage synchronizers, and the read data is taken only after
# the acknowledge has passed its synchronizer, so one fabric cycle bounds
# every path.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Core to fabric: the handshake makes every path asynchronous, so none is held.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
