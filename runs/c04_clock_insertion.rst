c04: clock insertion, routed clock slew and the leaf layers
===========================================================

After c03 the tree met skew and slew on the clock-tree stage's estimates but missed insertion by
49 ps. The routed layout of r03 (commit b7f546b) then showed more: insertion 413.2 ps, 39 register
clock pins at up to 47.8 ps, and every fixed clock net on M6 and M7. The route stage had sent all
dont-touch clock nets to the trunk layers, leaf nets included, although the leaf belongs on M5
and below. The runs below were made in a scratch build of the flow files on the same netlist, one
change at a time, each judged on ``make check-clock`` (SS with the derates) at the clock-tree
stage and after routing.

Causes and fixes, in the order they were run:

#. Trunk and H-tree buffers drive only 8 to 17 fF, where BUFx12f is about 5 ps faster than BUFx24
   for the same input. Each H-tree level now names its cell (BUFx16f, BUFx12f, BUFx16f, BUFx24),
   and the trunk uses BUFx12f. The cluster inputs arrive at 267 to 283 ps instead of about 300.
#. The SRAMs were the latest sinks (429 ps), behind a leaf buffer. Their buffers now hang on the
   nearest cluster buffer, outside the grouping of the leaves.
#. Only nets of trunk and H-tree cells go to M6 and M7. The other clock nets route on M4 and M5,
   the wire that the tree is sized on.
#. One clock gate with 20 registers showed 46.6 ps once routed. Gates now take at most 16. The
   sizing loop read only the rising slew and could end on a step down that was never checked.
   It now reads the worse of both edges, aims at 40 ps, and ends with passes that only size up.

=======================================  ===========  ===========  ======
figure (routed, SS, derates)             r03          c04          limit
=======================================  ===========  ===========  ======
insertion, min / max (ps)                361 / 413.2  324 / 381.3  380
skew, late spread (ps)                   51.9         57.2         60
register and SRAM clock pins over 45 ps  39 (47.8)    0 (44.4)     0
tree-cell inputs over 45 ps              0 (41.9)     2 (48.2)     0
trunk wire on M6 and M7                  99.0%        99.3%        95%
setup WNS at SS / hold at FF (ps)        +10.1 / 6.5  +12.7 / 5.3  0
router violations                        0            0            0
=======================================  ===========  ===========  ======

Insertion still misses by 1.3 ps and two leaf-buffer inputs under cluster 5 see 48.2 ps. That
cluster buffer is a BUFx24, the largest, and drives ten loads over up to 29 um, three of them SRAM
buffers that joined it after the grouping. Splitting such a net, or counting the SRAM buffers into
the cluster's share, is the next change. Both misses stand in ``signoff/pending``.

Tried and undone, with the clock-tree stage's figures:

- Wide trunk wire (0.16 um on M6 and M7, the next legal width). The rule lowers the estimate only
  in the session that makes it, so the check, which reads the saved layout, prices it as thin
  wire, and two trunk segments then left 46 and 54 ps at the next buffers. The router also left
  one violation on M7. Removed.
- SRAM buffers inside the grouping of the leaves pulled the cluster buffers toward the macro
  rows and left 65 to 69 ps on the southwest end net (383 to 389 ps).
- SRAM buffers on their own cluster buffer only: one stood 48 um away (47.4 ps, 382 to 388 ps).
- Splitting H-tree ends by span (40 um) or at five loads left 78 and 59 ps at level-2 inputs.
- Larger leaf and cluster buffers for the late sinks: no gain, their inputs slowed the nets above.
- Clock nets on M2 to M5 instead of M4 and M5: 46.6 ps on 23 register pins, insertion unchanged.
- SRAM buffers on the nearest cluster buffer with fewer than ten loads: insertion 377.8 ps, but
  some of them hung 40 um and more away and their inputs saw up to 81 ps. Undone.
