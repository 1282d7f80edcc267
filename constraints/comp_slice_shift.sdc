# Compositor slice, scan shift

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is left free rather than held at 1. A case value would stop timing at the port, so
# the tree from scan_en to every SE pin and clock gate would never be timed. Left free, the
# chains are timed through every flop's SI pin at 10 ns, and the scan_en tree against the port
# budget below.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {rst_n cmd_* pix_* tile_* scan_*}]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Derate the fakeram delays by 10% and grow their setup and hold checks by 10%, because their
# Liberty holds only a typical view that is used at every corner. Both check derates are 1.10, so the setup and hold times grow.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port budgets, 40% of the period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports -filter "direction == input" {rst_n cmd_* pix_* tile_* scan_*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
