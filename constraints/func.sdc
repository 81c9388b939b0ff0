# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode holds the scan controls off, so scan muxes and clock gate test enables carry no paths
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they carry a wider derate than the cells
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports ifft_*]
set_load 10 [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# fft and ifft column
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 360 [get_ports fft_*]
set_input_delay {*}$core_edge -min 0 [get_ports fft_*]
set_output_delay {*}$core_edge -max 420 [get_ports ifft_*]
set_output_delay {*}$core_edge -min 0 [get_ports ifft_*]

# configuration stream
set config_edge [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_valid cfg_data[*] cfg_rsp_ready}]
set config_outputs [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_input_delay {*}$config_edge -max 1800 $config_inputs
set_input_delay {*}$config_edge -min 0 $config_inputs
set_output_delay {*}$config_edge -max 1800 $config_outputs
set_output_delay {*}$config_edge -min 0 $config_outputs

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 2000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
# chain 7 starts on cfg_clk flops
set_input_delay {*}$config_edge -max 2000 [get_ports scan_in[7]]
set_input_delay {*}$config_edge -min 0 [get_ports scan_in[7]]
set_output_delay {*}$core_edge -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]
# scan_in reaches only the flops' scan inputs, which scan_en deselects in functional mode, so no data takes these paths
set_false_path -setup -from [get_ports scan_in[*]]
# scan_out has no function outside shift mode, where the chains are timed at 10 ns
set_false_path -setup -to [get_ports scan_out[*]]

# resets
# rst_n and cfg_rst_n are asynchronous and reach only the reset synchronizers, so their paths are bounded to one period of the clock they are released into
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 4000
# hold on an asynchronous reset input has no meaning, the synchronizer absorbs its arrival
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clock domain crossings
# configuration words cross as held data behind a toggle handshake, so each path only needs to settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 941
# status words cross back the same way and must settle within one configuration period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 4000
# the two clocks have no phase relation, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
