g01: where the routed block's instances come from
=================================================

Synthesis writes 71,178 kit cells and the 25 macros. The routed block holds 119,810 placed cells
(taps, endcaps, fill and macros left out, as the sign-off's placement check counts them) and
226,170 instances in all, so the layout stages add 48,632 cells net. This record sorts them by
the stage and the step that added them, as an analysis for a later area recovery. It changes
nothing in the flow.

The layout is the one that ``make ci`` built from an empty build folder on commit 2386b67. Its
final DEF is byte-identical to r08's, so the figures hold for r08 too.

Method
------

``make instance-growth`` writes the name, master and area of every instance of each stage's
database (``scripts/instance_list.tcl``, one session a stage) and compares each stage with the
one before (``scripts/instance_growth.py``). An instance is new in a stage when its name is not in
the stage before, and it counts as kept when the routed block still holds it. The cause comes
from the name where the log gives no count:

==============================================  ==============================================
names                                           cause
==============================================  ==============================================
``inputN``, ``outputN``                         port buffers (buffer_ports)
``load_slewN``                                  slew and load repair (repair_design)
``rebufferN``                                   setup repair (repair_timing)
``remapN``                                      cells of logic cones that setup repair rebuilt
``holdN``                                       hold repair
``clock_trunk_*``, ``clock_tree_*``,            the clock tree stage's own cells
``clock_cluster_*``, ``clock_leaf_*``,
``clock_free_*``, ``*_macro_clock_buffer``,
``*_copyN``
TIEHI and TIELO masters, and the buffers        tie cells copied for each constant pin, and a
named after a macro in the placement stage      buffer behind each one on a macro pin
FILLER, TAPCELL masters                         fill, taps and endcaps
==============================================  ==============================================

The placement stage names its buffers ``rebufferN`` both in global placement and in setup
repair. The number N counts up through the session, and the port buffers are the first cells
inserted after global placement, so every ``rebufferN`` below the first port buffer's number
belongs to the timing-driven global placement. The log column sums the logs' own counts
("Inserted N buffers", "Inserted N hold buffers" and the like). It can exceed the count at the
stage's end because later steps of the same stage take buffers out again.

Results
-------

From ``build/layout/reports/instance_growth.txt``::

    routed instances 226170, placed cells without taps, fill and macros 119810
    synthesized kit cells kept 66633 (13059.8 um2), added and kept 53177, together 119810

==========  ================================  ======  ===========  =======  =========
stage       cause                             log     stage end    routed   area um2
==========  ================================  ======  ===========  =======  =========
floorplan   endcaps                           1,484   1,484        1,484    43.3
floorplan   taps                              1,481   1,481        1,481    43.2
place       timing-driven global placement            23,541       19,054   1,617.6
place       scan-out buffers                          12           8        0.8
place       port buffers                      1,161   1,161        1,161    90.2
place       tie cell copies                           1,933        1,933    84.5
place       buffers behind tie cells                  1,904        1,904    333.1
place       slew and load repair              907     506          397      36.5
place       setup repair                      12,915  11,787       9,557    582.2
place       logic rebuilt by setup repair             1,528        1,134    113.1
cts         clock gate copies                 1,435   1,435        1,435    401.7
cts         trunk repeaters                           3            3        0.8
cts         H-tree buffers                            16           16       6.1
cts         cluster buffers                           36           36       12.0
cts         SRAM clock buffers                        25           25       10.9
cts         buffers for free registers        202     202          202      20.7
cts         leaf buffers                      290     290          290      65.5
cts         setup repair                      7,329   6,465        6,413    456.0
cts         logic rebuilt by setup repair             960          816      87.8
cts         hold repair, func                 16      16           16       1.6
shift_hold  slew and load repair, scan_en     914     914          914      95.7
shift_hold  hold repair, shift                4,966   4,966        4,966    401.9
route       setup repair                      212     205          205      16.3
route       logic rebuilt by setup repair             882          882      91.9
route       slew and load repair              44      45           45       3.4
route       hold repair, func at FF           1,765   1,765        1,765    129.0
route       fill                                      103,370      103,370  2,746.1
==========  ================================  ======  ===========  =======  =========

The stages also take cells out: 4,545 synthesized cells are gone from the routed block, and
setup repair removed 6,874 buffers at placement and 7,744 at the clock tree stage. Of the
placer's 23,541 buffers, 4,487 were taken out again later. The areas add up to the sign-off's
cell area: 13,059.8 um2 of kept synthesized cells and 4,659.3 um2 of added ones give 17,719.1 um2.

By class, the 53,177 added cells that the routed block keeps:

=====================================  ======  =====  ========
class                                  cells   share  area um2
=====================================  ======  =====  ========
timing-driven global placement         19,054  35.8%  1,617.6
setup repair, three stages             19,007  35.7%  1,347.3
hold repair, both modes                6,747   12.7%  532.5
tie cell copies and their buffers      3,837   7.2%   417.6
clock tree and clock gate copies       2,007   3.8%   517.7
slew and load repair                   1,356   2.5%   135.6
port buffers                           1,161   2.2%   90.2
scan-out buffers                       8       0.0%   0.8
=====================================  ======  =====  ========

Discussion
----------

Buffering for setup dominates. The timing-driven global placement and the three setup repairs
together add 38,061 cells (2,965 um2, 17% of the cell area). The placer repairs the netlist at
each timing-driven iteration and keeps those repairs, on a placement that still moves and at a
worst slack of -95 to -78 ps. The setup repair after legal placement then takes out 6,874 buffers
and inserts 12,915, and the clock tree stage takes out 7,744 and inserts 7,329, so much of the
placer's buffering is undone and done again. We could make the placer's repairs virtual, so
that they only weight the nets (``global_placement -keep_resize_below_overflow 0``), and leave
the buffering to repair_design and repair_timing after legal placement. Whether placement and
the route stage then still reach their slack is the open question, because the placed netlist
already misses by 92.4 ps.

Hold repair in shift mode adds 4,966 buffers (3,786 BUFx2 and 1,180 BUFx4) on the scan paths into
the SI pins. The platform's dont-use list (``*xp*_ASAP7*``) also bars the kit's hold cells
HB1xp67 to HB4xp67, which give more delay per cell, so hold is padded with plain buffers. Allowing
those cells in the two hold repairs alone should need fewer cells for the same margin.

The 1,904 buffers behind tie cells are all BUFx8 at LVT (0.175 um2 each). They drive constant
inputs of the SRAM macros, most of them write masks that the RTL ties to ones (64 pins on each
register-file macro). Each constant pin gets its own tie cell and, because a macro pin lies
beyond a tie cell's reach from the nearest row, a buffer. A BUFx2 (0.073 um2) would serve a
constant as well and take back about 194 um2, and one driver for all the mask pins of a macro
would take back most of the 418 um2.

The clock gate copies (1,435, 402 um2) are the price of the 16-register limit on a gate from
c04 and are left as they are.

Not checked: none of these changes has been run, so their effect on slack, hold and clock slew is
unknown. The split of the placement stage's buffers between global placement and setup repair
rests on the order of their numbers, and the log counts rebuilt logic by cone (1,011, 627 and 461
cones in the three stages), not by cell, so those rows have no log figure.
