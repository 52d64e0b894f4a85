# Clock tree settings

# Trunk from the root mux to the core centre, then an H-tree of
# htree_levels splits to the cluster buffers: the first split runs east and
# west, the second north and south, the rest east and west again. A large
# buffer beside the root mux drives the trunk, because the mux is weak.
# Clock inverters as repeaters gained 8 ps at the clusters and broke the
# slew limit with their 12 fF inputs, so the trunk stays on buffers.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_repeater BUFx24_ASAP7_75t_SL
set trunk_spacing_um 80.0
set htree_levels 4
set htree_buffered_levels {0 1 2}
set htree_buffer BUFx24_ASAP7_75t_SL
set cluster_buffer BUFx16f_ASAP7_75t_SL
set trunk_layers {M6 M7}

# Leaf trees below the cluster buffers
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_wire_layer M5
set clock_slew_limit_ps 45
set max_skew_ps 40
set leaf_cluster_size 20
set leaf_cluster_diameter_um 30
set sram_clock_buffer BUFx24_ASAP7_75t_SL

# Clock gates by register count: up to 8 registers take ICGx1, and so on
set clock_gate_sizes {8 ICGx1 16 ICGx2 24 ICGx3 32 ICGx4 48 ICGx5}
