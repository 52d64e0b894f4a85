# Clock tree settings

# Trunk from the root mux to the core centre, then an H-tree of
# htree_levels splits to the cluster buffers: the first split runs east and
# west, the second north and south, the rest east and west again. A buffer
# beside the root mux drives the trunk, because the mux is weak.
# Every level is buffered. With the last fork unbuffered, one level-2 buffer
# drove four clusters and all their extra cluster buffers across a quarter of
# the core, and those inputs saw up to 155 ps of slew.
# Trunk buffers and the middle H-tree levels drive 8 to 17 fF, where BUFx12f
# is about 5 ps faster than BUFx24 for the same 2.3 fF input. The H-tree root
# drives both long branches, and each end drives up to htree_end_loads
# cluster buffers across its region (BUFx12f there left 69 ps at the
# cluster inputs), so these keep larger cells. htree_buffers gives the cell
# of each level from the root, and its last entry serves the end copies too.
# Clock inverters as repeaters gained 8 ps at the clusters and broke the
# slew limit with their 12 fF inputs, so the trunk stays on buffers.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_repeater BUFx12f_ASAP7_75t_SL
set htree_levels 4
set htree_buffered_levels {0 1 2 3}
set htree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cluster_buffer BUFx16f_ASAP7_75t_SL
set trunk_layers {M6 M7}

# Three trunk segments of 63 um over the 188 um from the root to the
# centre. Two segments of 94 um left 46 and 54 ps at the next buffers.
set trunk_spacing_um 80.0

# Leaf level below the cluster buffers, sized by load count. A cluster
# buffer drives at most cluster_leaves leaf buffers, and an H-tree end at
# most htree_end_loads cluster buffers. Shares are halved at the median, so
# cluster_leaves 18 gave shares of up to 18 leaves and 67 ps at their
# inputs, and an end with twelve cluster buffers over 46 by 47 um gave 60 ps at
# theirs. Smaller shares put more copies of the end buffers on the level-2
# nets, whose inputs then saw 58 to 93 ps.
set leaf_group_size 12
set leaf_group_span_um 40.0
set leaf_buffer_sizes {4 BUFx4_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 12 BUFx12f_ASAP7_75t_SL}
set cluster_leaves 10
set htree_end_loads 6
set leaf_wire_layer M5
# Sizing aims under the 45 ps clock slew limit, because routed leaf and gate
# nets read up to 5 ps slower than the clock tree stage's estimate
set clock_sizing_slew_ps 37
set sram_clock_buffer BUFx24_ASAP7_75t_SL

# Registers without a gate get a buffer in its place, of about its delay
set free_buffer_sizes {8 BUFx3_ASAP7_75t_SL 16 BUFx4_ASAP7_75t_SL 24 BUFx6f_ASAP7_75t_SL}

# Clock gates drive their registers directly: at most gate_group_size
# registers within gate_group_span_um each, sized by register count. With
# groups of 20, the registers of one gate saw 46.6 ps once routed.
set gate_group_size 16
set gate_group_span_um 20.0
set clock_gate_sizes {8 ICGx2 16 ICGx3 24 ICGx4 48 ICGx5}

# Gates in SLVT: the netlist's RVT gates took up to 57 ps to their registers
set clock_gate_vt ASAP7_75t_SL

# Sizing of the leaf level and the gates toward one arrival at SS, the
# arrival that this share of the registers' drivers reaches
set clock_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
# ICGx1 is left out: sized down to it, a gate of four registers read 45.7 ps
# at their clock pins once routed, where the estimate here had given it less
# than 23 (run g12)
set clock_gate_ladder {ICGx2 ICGx3 ICGx4 ICGx5}
set clock_target_share 0.5
set clock_tolerance_ps 8
set clock_sizing_passes 6
