g12: the netlist that synthesis hands the layout
===================================================

The attempts of :doc:`g02_area_recovery` worked on the layout stages and left the routed block at
17,315.5 um2 against the 1.1 target of 16,500. Its record named the next candidates upstream of
the layout. This record takes the netlist itself: which cells synthesis may use, which registers it
must keep, and how hard it searches. Each attempt ran in a scratch clone of 07179c1 (the 1.1 flow
of g11) with the changes named, at the flow's fixed 8 layout threads and the placer's first seed.
Cell counts leave out taps, endcaps, fill and macros; areas are of the same cells. Slacks are at SS
with the derates, from the stage logs, in ps.

Why the layout grew from a small netlist
----------------------------------------

Synthesis and the layout both barred every ``*xp*`` cell, after the platform, whose dont-use list
bars them "to ease congestion". In the kit those are most of the small logic gates: NAND2xp5 is
0.058 um2 against NAND2x1's 0.087, OAI22xp5 0.087 against OAI22x1's 0.146, and many inverting
forms, such as AOI32 or OAI332, exist only as xp cells. Synthesis therefore mapped the logic to the x1
and larger non-inverting forms (5,299 AO32x1, 3,687 OA332x1, 3,019 OA222x2), at 4,232 um2 of logic
gates in release 1.1's netlist. The same bar held in the layout, so that the repairs could not size
a cell down below x1 either.

Synthesis also kept every register, including those that hold a constant
from reset on or equal another. The RTL has 129 such bits, most of them in ``u_compactor``'s
placement stages (``stage2_place_*``, ``u_stage3``, ``u_warp``, ``u_final``), and their
fan-out logic stayed with them.

Attempts
--------

====  ===========================================  ==================  ===================  ========  =====  ============  ========  ========
run   change from 07179c1                          synthesis um2 [1]_  clock tree cells     um2       WNS    routed cells  um2       WNS [2]_
====  ===========================================  ==================  ===================  ========  =====  ============  ========  ========
base  none (release 1.1 flow, g11 draw 1)          17,916.4            110,612              16,846.7  +18.7  116,593       17,315.5  +15.4
g12a  synthesis at high effort                     17,914.1            108,315              16,676.7  +15.9
g12b  xp logic cells free in synthesis only        17,193.2            127,638              17,541.9  +19.9
g12c  xp logic cells free in synthesis and layout  17,193.2            121,329              16,267.5  +14.2  130,912       16,861.7  +11.2
g12d  g12c, synthesis for area                     17,193.2            the netlist of g12c
g12e  g12c, registers free, high effort [3]_       16,903.1            not read                              124,498       16,441.0  +13.0
g12f  g12c, constant and equal registers go, high  16,846.0            not read                              118,915       16,072.5  +2.9
g12   g12f with the three layout settings below    16,846.0            not read                              119,649       16,152.0  +12.7
====  ===========================================  ==================  ===================  ========  =====  ============  ========  ========

.. [1] Synthesis's own figure, macros (6,192 um2) included, before scan and layout.
.. [2] On extracted wires: after the route stage for g12c and g12f, after the ECO for the base,
   g12e and g12.
.. [3] g12e also carried a trial change of the clock tree stage, which sizes the H-tree level above
   an end copy to BUFx24. It is not in the flow.

g12a. High effort alone gave the same synthesized area and 2,300 fewer cells at the clock tree,
170 um2 less. With every register kept, the effort barely moves the netlist.

g12b. With the xp cells free in synthesis but barred in the layout, the layout's repairs rebuilt
the xp gates they touched out of allowed cells (14,170 cells of rebuilt logic against 2,335), and
the clock tree database grew by 695 um2. The bar has to go in both places or in neither.

g12c. Free in both, the clock tree database has 579 um2 less than the base and 10,700 more cells.
The route stage left no router violation and no overflow. The ECO stage failed, as it must, on one
slew miss it cannot repair: ``clock_tree_3_2_0/A`` read 47.5 ps against 45 at SS. That is an end
copy of the H-tree (an end with nine cluster buffers split in two), which puts a third BUFx24 on a
level-2 net of 130 um. Sizing that level to BUFx24 took it only to 46.3 ps, because the wire sets
it. Release 1.1's layout has an end copy too (``clock_tree_3_0_0``, 35.7 ps once routed), so this
miss comes from where the copy falls, and a draw can meet it again; see the weakness below.
Synthesis for area (g12d) built the same netlist, because the synthesis keeps its balanced build where
that is as small.

g12e and g12f. Letting the constant and equal registers go takes another 290 to 347 um2 from the
synthesized netlist, and high effort then rates 1.4 to 3.3% better than medium, where with
every register kept it rated 0.5% worse and medium was kept. g12e lets synthesis also join
registers more freely; g12f keeps pairing registers by name with the RTL's, with their polarity, and
only lets go those that hold
a constant or equal another: 21,962 registers against 22,091, and 16,846.0 um2. g12f is the one
taken further, because the RTL checks pair registers by name. Routed, g12f has
16,072.5 um2, but its route stage ended at +2.9 ps on extracted wires (+8.9 ps on the estimates
that it repairs on), and the ECO stage failed on ten slew misses:

- Eight clock pins of ``u_gather.lane_record[0].u_record.chunk[2]`` at 45.7 ps, behind an ICGx1
  clock-gate copy with four registers on 10 um. The clock tree stage's sizing had taken that gate
  down from ICGx2, because its estimate gave less than 23 ps there.
- ``load_slew76056/A`` at 82.4 ps, behind an AOI221xp5: the ECO's slew repair buffered the net on
  estimates in its first round, and the new buffer's input read over the limit once extracted.

The layout settings of g12
--------------------------

- ICGx1 is no longer on the clock gates' sizing ladder, which now starts at ICGx2, the size the
  gates start from for up to 8 registers.
- The route stage repairs setup to 10 ps in hand on global-route estimates, since this netlist read
  6 ps worse once extracted (the release 1.1 netlist read 3 ps better).
- The ECO stage counts a setup miss under 5 ps and repairs slew with a tenth in hand. Its comment
  keeps the earlier finding that a tenth once buffered a net into a 109 ps setup miss; a miss left
  after the last round still fails the stage.

With these, g12 (g12f's netlist) passed the ECO in one round: setup +12.7 ps at SS and hold
+7.1 ps at FF after the ECO, 0 router violations, 119,649 placed cells and 16,152.0 um2.

By class, from ``make instance-growth`` on the routed blocks:

========================================  =========  ========  =========  ========
class (cells kept in the routed block)    g11 cells  um2       g12 cells  um2
========================================  =========  ========  =========  ========
synthesized cells kept                    66,463     13,058.1  62,299     11,495.7
timing-driven global placement            19,293     1,650.5   21,207     1,689.4
setup repair and rebuilt logic, 3 stages  22,456     1,537.0   27,934     1,945.3
hold repair, both modes and ECO           3,453      235.6     3,453      238.0
constant macro pins and tie copies        333        85.3      306        84.1
slew and load repair                      1,434      147.1     1,533      154.1
clock tree and clock-gate copies          1,994      515.0     1,786      462.3
port and scan-out buffers                 1,167      86.9      1,131      83.3
total placed                              116,593    17,315.5  119,649    16,152.0
========================================  =========  ========  =========  ========

The g11 column is draw 1 of :doc:`g02_area_recovery`. The layout's repairs rebuilt more of the xp netlist (9,957 cells of
rebuilt logic against 2,581), so the setup classes grew by 408 um2, while the synthesized cells
took 1,562 um2 less. The clock-gate copies fell from 1,418 to 1,230 with the placement.

Why the platform's reason does not hold here
--------------------------------------------

The platform bars the xp cells "to ease congestion": they are small cells with their pins close
together. At this block's utilization (72% of the core after the clock tree, macros included) the
route stages of g12c, g12e and g12 left no router violation. Their global routing left 116 to 342
gcell edges over the adjusted capacity, all with free tracks, against 249 in release 1.1's route
stage (g12: 223), and the route stage took 43 to 62 s against 58 s. On the g12 layout the
sign-off's routing, DRC and LVS checks passed in the whole run r13 (:doc:`r13_signoff`).

Checks that the new netlist moved
---------------------------------

- The floorplan check held the starting utilization to the planned 62% within a point, which
  checked that the outline fixed at RTL freeze fits the synthesis it was sized from. The new
  netlist fills the same core to 58.4% at the start, and the check now holds it to at most 63%.
  On a copy of the floorplan with 5,000 scan flops added it reports ``FAIL  utilization  64.1 %
  at the start, at most 63``.
- The equivalence proof of a layout netlist started with the placed netlist against the RTL. On
  g12's placed netlist that proof was still searching after 11 minutes of its 30, because the
  placement's setup repair rebuilt 7,526 cells of logic. The chain now starts with the synthesized
  netlist against the RTL (76 s) and proves the placed netlist against it, register by register
  (5 s).

Result and weaknesses
---------------------

The cell area meets the 1.1 target, 16,152.0 against 16,500, with 348 um2 in hand. The placed
cell count does not: 119,649 against 90,000, about that of release 1.0, because the same logic
now takes more, smaller cells. It stays listed in ``signoff/pending``.

- Not fixed: an H-tree end copy on a long level-2 net can break the 45 ps clock slew limit once
  routed (g12c: 47.5 ps), and neither the clock tree stage's estimate nor the ECO can repair it. The
  g12 layout has one end copy, at 36.5 ps once routed. A draw that puts the copy far from its level-2
  buffer fails the ECO stage, which stops the flow.
- The three layout settings were made for this netlist after reading g12f's misses, on one draw;
  other placer seeds were not run.
- Power fell with the xp cells: r13 read 256.9 mW on the workload against r12's 258.3, with
  the logic (the SRAMs aside) at 31.2 mW against 32.5.
