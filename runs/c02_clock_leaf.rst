c02: clock tree with the flow's own leaf level
==============================================

c01 showed that the trunk was balanced and the leaf trees were not. Each of the 908 clock gates
drove registers spread over a median of 15 um (90th percentile 66 um, largest 152 um), so the
tree builder put two or three buffer levels under each gate, and then padded the ungated
registers by up to four levels to match. The latest sinks were gated registers and SRAMs under
the busiest clusters (5,216 registers under one), the earliest ungated ones under near-empty
clusters.

The cts stage now builds the leaf itself. Gates are split, on the same enable, so that each
drives at most 20 registers within 20 um, and each copy is placed at its registers' centre (2,284
gates). Ungated registers sit behind a buffer that stands in for a gate, so every sink has the
same depth. Each cluster buffer drives exactly one level of leaf buffers (at most 12 sinks within
40 um), and busy clusters get extra cluster buffers on the same H-tree net.

Clock figures at SS with the derates, over all register and SRAM clock pins (the stage's own
report and ``scripts/clock_skew.tcl``):

=====================================  =========  =========  =====
figure                                 c01        c02        limit
=====================================  =========  =========  =====
insertion, min / max (ps)              266 / 507  298 / 458  380
skew, late-arrival spread (ps)         181        88         60
skew, late minus early (ps)            240        160
clock pins over 45 ps slew             0          336        0
largest clock-pin slew (ps)            42         52         45
setup WNS after the tree (ps)          +16.9      +16.9
=====================================  =========  =========  =====

The slew misses are leaf-buffer inputs far from their cluster buffer, in clusters that are too
large. The extra cluster buffers of the busiest cluster all load one end of the H-tree, which
makes their branches late. Both are the next changes. The trunk still takes about 275 ps to the
clusters, about 30 ps per BUFx24 stage at SS plus 45 ps for the port and the root mux. Two trunk
segments instead of three gained 16 ps but broke the slew cap at the trunk pins, and was dropped.

The static IR drop (``scripts/ir_drop.tcl``, SS, 1.5 mW per SRAM, M9 straps as sources) is
1.22% at placement and 3.65% (23 mV) after the tree, at the west edge by the north macro row.
The clock tree's own power makes the difference. Halving the M5 strap pitch gave 0.52% at
placement and has not been run through the tree yet.
