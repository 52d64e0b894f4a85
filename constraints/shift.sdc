# Busselton-VBS scan shift mode (times in ps, loads in fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode straps
# The tester holds test_mode and scan_en high through the shift, which selects
# scan_clk at the root mux and the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation and aging
# Cells carry 5% OCV plus 8% aging late. The SRAM views are typical-only copies,
# so their instances get 18% late and 10% early instead.
set_timing_derate -late -cell_delay 1.13
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.18 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# Transition limits
set_max_transition 80 [current_design]
set_max_transition 45 -clock_path [all_clocks]

# Drivers and loads
# The tester reaches the ports through the same neighbours as in functional
# mode, so drivers and loads stay as there.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains and the functional ports, half a period outside
set data_inputs [get_ports {scan_in[*] in_valid in_cfg in_last in_data[*] out_ready}]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n stays asynchronous to the tester's clock. Through the test-mode bypass
# it reaches every synchronous reset, so it is bounded to one period and has no
# hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
