# Floorplan settings

# Outline
# Fixed at RTL freeze from the frozen synthesis: 13,334.9 um2 of cells with
# scan flops, 1,481 taps and 6,320.2 um2 of macros at 62% give 466 rows. With
# core_width_um and core_height_um empty, the floorplan script sizes the core
# from the netlist again. Release 1.1's synthesis, with the xp cells and
# without its constant registers, fills the same core to 58.4% at the start.
set core_utilization 0.62
set core_aspect 2.0
set core_width_um 253.8
set core_height_um 125.82
set core_margin_um 1.08

# Macro rows, as shares of the core width (220 um in the plan)
set record_region {0.1136 0.5682}
set descriptor_region {0.5682 0.7955}
set draw_state_gap_um 2.0
set pair_gap_um 0.5
set east_room_um 8.0
set channel_um 8.0
set macro_halo_um 2.0

# Taps, by the platform's rule
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance_um 25
set row_min_width_um 14

# Pins
set pin_order_file [file join [file dirname [file dirname [file normalize [info script]]]] pin_order.cfg]

# Power grid
set rail_width_um 0.018
set m5_width_um 0.408
# M5 pairs at 10.8 um let the clock tree stage drop up to 5.3% at SS
set m5_pitch_um 5.4
set m5_spacing_um 0.072
set m5_edge_gap_um 0.2
set m5_sram_pitch_um 2.4
set m8_width_um 1.6
set m8_pitch_um 10.8
set m9_width_um 1.6
set m9_pitch_limit_um 50.0
set wide_spacing_um 1.0
set m5_m8_cut_pitch {0.08 0.08}
set m5_m8_max_rows 6
set m8_m9_cut_pitch {0.114 0.114}

# Scan flops
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep_out {u_clocks*sync*}
