c03: clock-pin slew, skew and IR drop
=====================================

c02 left 336 register and SRAM clock pins over the 45 ps slew cap and about 100 buffer and gate
inputs up to 149 ps. Reading the clusters showed the cause: gate copies stayed on the cluster net
of the gate they were split from, across the die, so one cluster carried 15 extra buffers. One
level-2 H-tree buffer drove four clusters and all their extra buffers over a quarter of the core.

Fixes, in the order they were run:

#. Gates are split before clustering, so each copy joins its nearest cluster, and gates are
   SLVT (the RVT gates took up to 57 ps to their registers).
#. The last H-tree level is buffered, and the M5 strap pitch halved to 5.4 um.
#. Each cluster buffer moves to the centre of its leaves and is sized with them. M5 strap pairs
   stand just outside every macro edge, where the row ends beside the north macro row had been
   the IR hot spot (VSS 2.65% to 1.95% on the same layout).
#. H-tree ends that drive more than six cluster buffers are split into copies of their buffer.

Figures at SS with the derates, on the clock-tree stage's estimated parasitics
(``make check-clock``, ``make check-ir``):

=====================================  =============  =============  =====
figure                                 c02            c03            limit
=====================================  =============  =============  =====
insertion, min / max (ps)              370 / 458      377 / 429      380
skew, late spread (ps)                 88             52             60
register and SRAM pins over 45 ps      336            0              0
buffer and gate inputs over 45 ps      about 100      0              0
setup WNS after the tree (ps)          +16.9          +15.3          0
IR drop, VDD / VSS                     2.94% / 2.88%  1.89% / 1.66%  2.5%
=====================================  =============  =============  =====

Insertion still misses by 49 ps. The path is ten stages after the root mux (three trunk, four
H-tree, cluster, leaf, gate), and the cluster inputs see 300 ps. The latest sinks are the SRAMs,
whose buffer's wire into the macro takes about 49 ps. Two trunk segments instead of three left
44 and 53 ps of slew at the next buffer and were undone. Dropping a stage needs wide M6/M7 wire
on the trunk, which the clock-tree stage cannot price yet. Moving the SRAM clock buffers up one
level and splitting the H-tree ends more finely gave 45 to 57 ps of skew but broke the slew cap
on 3 to 17 buffer inputs, and was undone. The southwest cluster (about 800 sinks) has 41.1 ps of
slew against 45, a thin margin. The M5 pitch takes about 16% of the M5 tracks.
