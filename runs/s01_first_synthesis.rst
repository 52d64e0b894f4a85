s01, s02: first synthesis and the lane count
============================================

The first synthesis of the full RTL at eight lanes gave 70,309 cells (s01), and the one after the
compactor was pipelined gave 71,203 cells (s02), of which 22,091 are flops and 908 clock gates.
SLVT is 6.3% of cells. The plan expected about 60,000 synthesized cells and 80,000 placed
instances. Placement (p02) holds 112,734 instances, taps, repair buffers and port buffers included.

We keep eight lanes, the top of the allowed range, because the bench at fewer lanes misses the
first-warp limit of 128 cycles:

=====  ===========  =================  ====================
lanes  tile_cycles  first_warp_cycles  conflict_tile_cycles
=====  ===========  =================  ====================
8      91           108                206
6      106          150                231
4      134          214                273
=====  ===========  =================  ====================

The larger count comes from registers that the plan did not count: the two-slot key buffer
(5,120 flops), the writer's input skid (1,028) and the gather and compactor group registers.
Cutting them would cut function, so the specification's planned size is corrected instead. The
sign-off's ceiling of 160,000 cells and its fit of about 110,000 synthesized cells in one level
both hold.

Synthesis estimates missed 714 ps by 156 ps in s01, through the compactor's slot former, and by
83 ps in s02, through the reset synchronizer to ``out_valid``. The latter is not a real path at
release (see p01).
