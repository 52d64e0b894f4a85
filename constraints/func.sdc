# Busselton-VBS functional mode (times in ps, loads in fF)

# gpu_clk
create_clock -name gpu_clk -period 714 [get_ports gpu_clk]
set_clock_uncertainty -setup 20 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# Mode straps
# The GPU ties test_mode and scan_en low in functional operation, which holds the
# root clock mux on gpu_clk and the reset synchronizer in circuit.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Both neighbours drive from mid-size buffers. An output sees a BUFx4 input
# (0.54 fF) and about 25 um of wire (0.17 fF/um) beyond the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gpu_clk]

# Input stream (HSR unit, west)
set stream_inputs [get_ports {in_valid in_cfg in_last in_data[*]}]
set_input_delay {*}$outside -max 290 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 290 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Warp output (dispatch, east)
set warp_outputs [get_ports {out_valid out_data[*] out_draw[*] out_state[*] out_last}]
set_input_delay {*}$outside -max 360 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 360 $warp_outputs
set_output_delay {*}$outside -min 0 $warp_outputs

# Reset
# rst_n is asynchronous. It clears and presets the synchronizer's two flops,
# and through their clear-to-output arc and the test bypass mux it reaches the
# gates ahead of in_ready and out_valid and the D pin of the logic-reset flop.
# One period bounds every one of these paths. The ports then fall before the
# neighbour's second edge after rst_n falls (354 ps to out_valid and 424 ps to
# in_ready after their output delays), and the logic-reset flop loads the
# reset by that edge at the latest. rst_n can fall at any time, so either
# value may be sampled at the first edge and no path from it has a hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# Until the chains are stitched in the layout the scan ports connect to nothing.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]] > 0} {
    set_input_delay {*}$outside 0 $scan_inputs
    set_output_delay {*}$outside 0 $scan_outputs
    # scan_in and scan_out carry no function while scan_en is low, and shift
    # mode times them against scan_clk.
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
}
