# Compositor slice, functional mode

# Core clock
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en at 0, because the slice never shifts in this mode. The scan muxes and the
# clock gates' test enables are then timed as in mission use.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Commands from the binner
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max 460 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 460 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Pixels from the rasterizer
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$outside -max 380 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 380 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# Tile out to writeback
set tile_outputs [get_ports {tile_valid tile_data[*] tile_index[*] tile_status tile_last}]
set_input_delay {*}$outside -max 340 [get_ports tile_ready]
set_input_delay {*}$outside -min 0 [get_ports tile_ready]
set_output_delay {*}$outside -max 340 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# Reset and scan ports, half the period
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 421 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 421 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
