g02 to g11: area and cell count of the routed block
=====================================================

Release 1.0 places 119,759 standard cells in 17,719.8 um2, against the plan's 80,000. The job for
release 1.1 was to bring the count to 90,000 or less and the cell area to 16,500 um2 or less,
with every target of 1.0 still met. We judged each idea on the placed and clock-tree databases and
routed only the ones that held their slack. The count leaves out taps, endcaps, fill and macros,
as the sign-off's placement check does. Slacks are at SS with the derates, in ps, as the stage
logs give them. Each attempt was run from the 1.0 flow at f220581 with one change, in a scratch
clone, and ``tools/area_attempts.log`` holds the router's own settings and lines for g04a, g04b,
g05 and g08.

Attempts on setup buffering
---------------------------

The routed block of the 1.0 flow keeps 38,706 cells added for setup: 18,662 from the
timing-driven global placement, which keeps its repairs, and 20,044 from the setup repairs after
placement, after the tree and at routing.
Its global placement grows the cell area by 3,163 um2 (20.8%) at its first timing pass alone.

=====  ===============================================  ===============  ======  ===============  ======
run    change                                           placed, um2      WNS     clock tree, um2  WNS
=====  ===============================================  ===============  ======  ===============  ======
g02    none (release 1.0 flow)                          109,874  16,576  +13.0   112,198  17,095  +18.8
g03    placer's repairs as net weights only             110,889  16,706  +3.6    115,758  17,499  +0.9
g04a   router's area price for speed at 0.4 (1.2)       110,365  16,604  +12.6   112,874  17,143  +9.6
g04b   router gives slack beyond the target to area     110,898  16,611  +9.2    112,257  17,075  +10.7
g04c   power and area recovery after each repair        109,874  16,576  +13.0   112,126  17,058  +10.0
g05    setup repair changes failing paths only          104,161  16,237  -190.8  106,184  16,785  -189.1
g06    placement density 0.85 (0.70)                    110,301  16,605  -26.2   112,734  17,108  +18.0
g07    tree stage's repair keeps the placed buffers                              115,779  17,274  +14.5
g08    router's higher effort in both stages            109,874  16,576  +12.8   110,613  17,034  +15.8
g09    placement by wire length, not timing             103,972  16,185  -173.8  108,431  16,899  -49.8
g10    sizing limited to twice a cell's area            109,796  16,571  +13.7   113,371  17,151  +14.2
=====  ===============================================  ===============  ======  ===============  ======

Placement buffering done twice (g03). With the placer's repairs used only as net weights
(``global_placement -keep_resize_below_overflow 0``), the slew repair on the legal placement
inserts 11,973 buffers and the setup repair removes 11,553 and inserts 28,508. The placed block
then has 1,000 cells more, and the tree stage 3,600 more, at less slack. The placer's buffering is
not wasted: the same nets need it on the legal placement.

Pricing (g04a to g04c, g10). Lowering the router's price of area against speed, letting it spend
spare slack on area, recovering power after each repair, and limiting sizing steps change the
count by under 1% and the area by under 0.4%. The repair stops, as its log says, where 1% of the
period is worth 2.6% of area, and the block ends its placement 13 ps inside the clock.

Fewer cells at the cost of timing (g05, g09). Repairing only the failing paths, or placing by wire
length alone, saves 4,000 to 6,000 cells and about 200 um2, but leaves the placed block 174 to
191 ps short. The worst path of g05 runs from ``rst_n`` to ``out_valid`` through the reset net's
slew buffers, and g09 misses on the prefix sums of the sorter (``u_sorter.u_prefix``) and, after
the tree, on ``u_compactor`` at -49.8 ps.

Setup repair after the clock tree (g07). The placed netlist is timed with ideal clocks. Once the
tree stands, the clock paths carry the late and early derates (1.13 and 0.95) on the part that two
registers don't share, and the tree's skew, and the worst slack falls from +13.0 to -97.9 ps
with 303 failing endpoints. The repair first resizes every cell (26,497) and then rebuffers whole
nets, which removes 6,630 buffers and inserts 7,147, a net gain of 517 cells. Keeping the placed
buffers (``-skip_buffer_removal``) left 3,600 more cells. The churn costs run time, not cells.

Attempts at their causes (g11)
------------------------------

Constant macro pins. The write masks and other constant SRAM inputs (5 fF each) each had a tie
cell and a BUFx8 of its own, because the slew repair gives every constant pin beyond a tie's reach
its own pair (1,904 BUFx8 and 1,933 ties). The placement stage now drives the constant pins of each
macro and value from one tie, one root BUFx8 and a BUFx16f for each run of 8 pins along the pin
edge, placed at the pins and kept from the repairs: 304 cells for 32 groups. A first version with
a BUFx8 for 16 pins passed every flow check, because the flow's timing gives a constant net no
slew, but the sign-off's electrical check read 155 ps at SS on those leaves (2,024 pins over
80 ps, C5 in the design review).

Shift-mode hold. Before repair, 1,647 endpoints missed hold in shift mode, down to -87.6 ps at SS.
On the scan paths themselves, about 670 scan inputs were under the 5 ps margin at placement, most
of them between flops under different gates or leaf buffers, where the derates split the clock
paths that the two flops don't share. The rest are not scan paths: 547 D pins of the input
registers, which shift mode times from the functional ports at 0 ps against the mean clock
arrival (down to -70 ps), and about 400 SRAM address and data pins, whose views carry 50 ps of hold
(down to -25 ps). After the tree is sized, each chain is now stitched again within its strip,
through the registers of one gate, then the nearest gate of the same leaf buffer, nearest first.
The chains stay 16, of 1,380 and 1,381 flops. The first version moved the input of the cell
behind each chain's last flop even where that cell, a repair buffer, also drove functional
loads, and so took 37 SRAM read-address pins off their flop; the step proof from the placed to
the clock tree netlist found it (C7 in the design review), and only the scan branch moves now.
Scan inputs under the margin fell from about 670 to 72, 16 of them the scan ports' own paths,
and the scan wiring grew from 37,100 to 42,200 um. A first order by gate along the strip's
columns took it to 54,400 um and cost about 1,800 more setup cells, and was dropped.

Hold cells. The platform bars every ``*xp*`` cell to ease congestion, which also bars the kit's
delay cells HB1xp67 to HB4xp67. That reason concerns small multi-input cells with crowded pins.
A delay cell has two pins like a buffer and gives more delay for its area, so both hold repairs
and the ECO's free them for hold repair alone. The router left no violation, and the sign-off's
placement, routing, DRC and LVS groups passed on the first g11 layout. Its slack group found
scan_in[0] to [3] up to 27 ps short of hold in shift mode (C6): the later setup repairs, which
run in functional mode where the scan inputs' paths are untimed, had resized the shift session's
delay cells there back to BUFx2. The cells from each scan_in port to its first flop (66) are now
kept from later repairs. Keeping every delay cell instead left an HB3xp67 of 85 ps on the
``out_ready`` path, which the route stage could then not repair, and was dropped.

=====  ===========================  =========  =======  ========  ======  ========
run    flow                         placement  cells    um2       WNS SS  hold FF
=====  ===========================  =========  =======  ========  ======  ========
g02    release 1.0                  draw 1     119,759  17,719.8  +11.3   +6.3
g02    release 1.0                  draw 2     119,677  17,704.9  +9.7    +6.4
g02    release 1.0                  draw 3     119,244  17,708.6  +15.5   +7.1
g11    ties, chains and hold cells  draw 1     116,593  17,315.5  +15.4   +6.9
g11    ties, chains and hold cells  draw 2     115,490  17,236.8  +9.5    +7.3
g11    ties, chains and hold cells  draw 3     115,162  17,230.5  +8.8    +7.1
=====  ===========================  =========  =======  ========  ======  ========

Draws 2 and 3 use the placer's seeds 2 and 3, and the figures are those of the routed block after
the ECO stage, slacks on extracted wires. The flow keeps the first draw. Draws 2 and 3 were routed
before the fix of C7, which changes one or two cells a chain. Across the three draws the changes
take 3,800 cells and 450 um2 on average. Before the two fixes above, the three draws of
g11 gave 115,045, 115,892 and 115,181 cells.

By class, from ``make instance-growth`` on the routed blocks of g02 and g11, draw 1:

==========================================  ==============  ==============
class (cells kept in the routed block)      g02, draw 1     g11, draw 1
==========================================  ==============  ==============
timing-driven global placement              18,662          19,293
setup repair and rebuilt logic, 3 stages    20,044          22,456
hold repair, both modes and ECO             6,178           3,453
constant macro pins                         3,837           333
slew and load repair                        1,584           1,434
clock tree and clock-gate copies            2,008           1,994
port and scan-out buffers                   1,169           1,167
total placed                                119,759         116,593
cell area (um2)                             17,719.8        17,315.5
==========================================  ==============  ==============

The layout stages take out buffers too: setup repair removed 9,592 and 6,630 at placement and
after the tree in g02, and 6,445 and 8,099 in g11.


Result
------

Neither target is reached. The routed block has 116,593 placed cells, against 90,000, and
17,315.5 um2, against 16,500. Both stand in ``signoff/pending`` with this record as their cause.
What remains above the synthesized 71,178 cells is mostly buffering and sizing for setup at the
714 ps clock, which none of the attempts above reduced without missing the clock. The next
candidates are upstream of the layout: a netlist that synthesis maps for the wires, fewer
high-fanout selects (306 nets with 64 to 255 loads and four with more), and a shallower clock
tree, whose insertion of 355 ps puts about 40 ps of derate between registers of different
clusters.

The placement of g11, draw 1, ends at -15.7 ps on ``rst_n`` to ``out_valid``, the path of C1,
through six buffers of the reset net: its second setup repair closed the path to +6.3 ps, timed
in full ended at -18.0 ps and was taken back. The clock tree stage repairs it (+18.7 ps), and
``signoff/pending`` lists the placement's slack gate with that cause.

Not done: the clock-gate copies (1,417, 398 um2) come from the 16-register limit on a gate,
which keeps the routed gate nets under the 45 ps clock slew limit (c04), and were left. The
1,103 delay cells of the route stage's hold repair at FF pad endpoints between 0 and the 5 ps
margin; their endpoints were not sorted by kind. The draws of the attempts g03 to g10 were run
once each, so differences under about 1,000 cells among them are within the spread of g02.

The ECO stage's new failure on misses left was seen once: run e02 set the setup margin of the
ECO to 300 ps on the first routed g11 block, and the stage ended with ``eco: misses left after 2
rounds: setup 1, hold 0, electrical 0`` and make stopped (exit 2).
