r10: closing the block
======================

These runs took the frozen block from r08 to its closing sign-off. Each one changed one thing at
a known cause, and all were judged on the routed layout with the project's clock script at SS
with the derates. Slacks are in ps.

Placement ended with a miss (f01)
---------------------------------

r08's placement ended at -92.4 ps at SS on the path from ``rst_n`` through seven buffers, the
synchronizer's clear, the reset bypass and one AND gate to ``out_valid`` (446 ps against 354).
The placement script repaired timing and then ran a last slew repair, which buffered the long reset
net again after the timing repair had shortened it. Commit a7ce0a0 repairs timing once more after
that slew repair. Placement now ends at +13.0 ps, with a register path as the worst one.

The extra repair had moved registers in the scratch run p03, and the tree, built for their old
places, then broke the clock slew limit (47.8 ps). The same commit therefore fixes the registers,
the clock gates and the leaf buffers in place once the tree is sized, and sizes clock cells for 37
ps instead of 40, because routed gate nets read about 5 ps slower than the tree stage's estimate.

Clock tree margins (f01, c05, f02)
----------------------------------

The first run with both changes (f01) kept the slew margin but not the insertion margin. Its
latest registers sat on two heavily loaded clusters, and their clock path showed where the time
went::

    gpu_clk (in)                                        1.9    1.9
    u_clocks.u_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R) 42.4   44.3
    clock_trunk_0/Y .. clock_trunk_2/Y                  75.3  119.6
    clock_tree_0_0/Y .. clock_tree_3_3/Y               135.3  254.9
    clock_cluster_6/Y (BUFx24_ASAP7_75t_SL)             36.2  291.1
    clock_leaf_160/Y (BUFx8_ASAP7_75t_SL)               46.0  337.1
    ..u_skid_first.chunk[15].u_gate.u_icg_copy2/GCLK    36.3  373.4
    ..u_skid_first.chunk[15].stored[510]$_DFF_P_/CLK     1.8  375.2

Aiming the clock sizing at an earlier arrival (scratch run c05, 30% of the sinks in place of the
median) moved nothing at the top of the spread, because those branches already had the largest
cells. The root mux is a hand-placed AO22x2 in RVT, the only clock cell that was not SLVT, and it
took 42 ps of every register's insertion. Commit 5f7bff6 swaps it to SLVT (f02), which moves every
sink alike, so skew and port timing stay where they were.

=====  ===========  ===========  ==========  ==========  ===============  ===============
run    commit       place setup  cts setup   route (SS)  route hold (FF)  tree
=====  ===========  ===========  ==========  ==========  ===============  ===============
r08    7a4d377      -92.4        +12.8       +13.2       +6.6             374.8, 51.6,
                                                                          44.1, 44.3
f01    a7ce0a0      +13.0        +21.0       +15.8       +5.3             375.2, 51.4,
                                                                          41.3, 41.0
c05    scratch      +13.0        n/a         n/a         n/a              375.6, 50.3,
                                                                          40.1, 41.2
f02    5f7bff6      +13.0        +18.8       +11.3       +6.3             355.4, 50.5,
                                                                          40.1, 41.0
=====  ===========  ===========  ==========  ==========  ===============  ===============

The tree column gives insertion, skew, clock-pin slew and tree-cell input slew, against limits of
380, 60, 45 and 45 ps. After f02 the tree has 24.6 ps of insertion, 9.5 ps of skew, 4.9 ps of
clock-pin slew and 4.0 ps of tree-cell slew in hand, which meets the aim of 10 ps of insertion and
3 ps of slew. The trunk keeps 99.4% of its 1,438.6 um on M6 and M7. The SLVT share rose from
10.2% to 12.1% of the logic cells (limit 28%), and the routed netlist has 119,777 cells.

The ECO stage (e01)
-------------------

The ECO stage reads the routed block with its extracted parasitics, repairs setup at SS, hold at
FF and slew, capacitance or fanout wherever a corner misses, and routes only the nets of new,
resized or moved cells again. With nothing to repair it passes the block through, as it did in
f01 and f02.

To see the repair path work, scratch run e01 gave the stage margins of 25 ps for setup and 8 ps for
hold on f01's routed block (5.3 ps of hold at FF). It resized 149 cells and inserted 1,670 hold
buffers for 28 endpoints, took 3,617 nets off their wires, and routed them again with no router
violation in 41 seconds at four threads. Hold at FF went from +5.3 to +8.5 ps and setup at SS
from +15.8 to +15.9 ps, since setup had no path left that repair could speed up. The final stage
then read the block with no wiring fault, and the sign-off's routing and placement checks passed
on it. So many buffers for 28 endpoints show that hold repair at FF gains little a buffer; a real
ECO should aim at the endpoints in question.

Length of the constraint audit (a01)
------------------------------------

In r08 the audits of both modes ran for about 55 minutes each, side by side (func 08:13 to 09:09,
shift 08:13 to 09:10), and in r09 the shift audit hit its time-out of 60 minutes with a CI run
sharing the machine. The audit searches the timing graph from each port bit on its own, once
before the path exceptions and once after, and times every endpoint of the block. Scratch run a01
loaded r08's routed block with its SS parasitics into a timing session and timed the same searches
one port at a time:

============  =============  ==============  =========
port          direction      func (ms)       shift (ms)
============  =============  ==============  =========
rst_n         input          1,575           1,263
scan_en       input          1,631           1,301
in_data[0]    input          1,597           1,269
out_ready     input          1,613           1,314
scan_in[0]    input          1,597           1,477
out_valid     output         11              2
============  =============  ==============  =========

Every input costs about 1.5 s, ``rst_n`` no more than a data bit, and the block has 535 input
bits besides its two clocks, searched twice. That alone is about 25 minutes a mode, and the searches over all 97,743
endpoints make up most of the rest. The func audit takes as long as the shift audit, so no
constraint of one mode causes it, and ``rst_n``, the input that the exceptions of both modes
bound, costs no more than a data bit. The time follows
the number of port bits and the size of the graph, both fixed by the frozen design. We therefore
keep ``patience = 5``, which gives the audit about 100 minutes, and run the whole sign-off alone
on the machine.

r10: the recording whole run
----------------------------

A clean clone of commit 0c1aced, with an empty build folder and nothing else running on the
machine, ran ``make signoff SIGNOFF_ARGS=--record`` in 94 minutes: libraries, synthesis, every
layout stage to the GDS (about seven minutes), the whole sign-off in both modes at SS, TT and FF,
and then the project's own checks. The layout was byte for byte that of f02. Both constraint
audits finished inside the run (exceptions, clocks, constrained and sdc at 5,051 to 5,054 s).

::

    PASS  lock, placement, size, grid, structure, design, lvs, equiv, power, crossings, ir,
          macros, coverage, bench, parasitics, slack (42 of 42), corners, rtl, routing, gatesim,
          drc (3 of 3), mutants, exceptions, clocks, constrained, sdc, goals (4 of 4)
    FAIL  electrical   11 of 13 items passed, 1985 s
            fail slew/func/SS: 4 pins over; worst u_sorter.u_key_buffer.slot[0].row[20].u_row.
                 chunk[0].u_gate.u_icg/SE 0.08464 ns (at most 0.08), ..u_icg_copy2/SE 0.08445 ns
            fail slew/shift/SS: the same four pins
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL busselton_vbs (not signed off): 27 passed; failed: electrical

Every own check passed (scan shift, four-state reset, clock 355.4 / 50.5 / 40.1 / 41.0 ps, trunk
99.4%, cells, outline and chains, IR drop 1.75% / 1.73%). Setup at SS read +22.6 ps and hold at
FF +6.2 ps in both modes; the goals read 91 tile cycles, 108 first-warp cycles and a die of
32,757.8 um2.

The four pins are clock-gate scan enables at the end of the scan-enable tree. Case analysis holds
``scan_en`` in both modes, so the route stage repairs that tree on global-route wires in a
window of its own, and the ECO stage, which counted misses with ``scan_en`` held, saw none.
Commit 1c7487d sets ``scan_en`` free for the ECO stage's count and slew repair, repairs setup and
hold after any slew repair, and lets the stage run a second round when the first leaves a miss.
A first try with 10% of the cap in hand also buffered data nets between 72 and 80 ps, and one of
them read -109 ps once routed, so the repair aims at the cap itself. On the block it took one
round: one net buffered, one cell resized, six hold buffers, 27 nets routed again, no router
violation, and the slacks unchanged (+11.3 ps at SS, +6.3 ps hold at FF). The sign-off's
electrical check, run by itself (``--only electrical``) on that layout, passed 13 of 13 items.

The run's ``runs/signoff.csv`` is committed in a04f990. The figures that move with the ECO
change (cell area by seven cells, wire length by 27 nets) stay far inside the record's 2%.

r11: the release run
--------------------

A clean clone of commit a04f990 (the ECO fix and r10's recorded figures), with an empty build
folder and nothing else running on the machine, ran ``make signoff SIGNOFF_ARGS=--release`` in 89
minutes. A release run compares every recorded figure with ``runs/signoff.csv`` and allows nothing
open, so this one run is both the closing ``make signoff`` and the release bar. The layout was
byte for byte that of the working tree's build after 1c7487d: the ECO stage buffered one net and
added six hold buffers in one round, and the second round found nothing.

::

    PASS  lock, placement, size, grid, design, structure, crossings, equiv, lvs, bench, macros,
          electrical (13 of 13), parasitics, slack (42 of 42), rtl, corners, power, coverage,
          routing, ir, gatesim, drc (3 of 3), exceptions, constrained, clocks, sdc, mutants,
          goals (4 of 4), record (18 of 18)
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS busselton_vbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    electrical slew/func/SS: 0 pins over; worst load_slew71800/A 0.0753 ns (at most 0.08)
    goals die_area_um2/max 32758 (at most 32760)
    record setup_slack_ns 0.022553, recorded as 0.022553 (within 0.0143)

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +22.6       +19.9
func   TT      +116.9      +10.6
func   FF      +158.3      +6.2
shift  SS      +4,610.1    +19.9
shift  TT      +4,726.2    +10.6
shift  FF      +4,783.4    +6.2
=====  ======  ==========  =========

Coverage read 99.5% of lines and 99.4% of branches, mutants 93.3% (80.0% of the control draw, whose
survivors are reasoned in the verification notes). The sign-off's static IR drop read 1.22% on VDD
and 1.12% on VSS, and power on the workload 258.9 mW, 225.8 mW of it the SRAMs' assumed 1.5 mW
each. The constraint audits ended at 4,597 to 4,600 s.

Own checks, run by the target after the command, all passed:

====================================  ============================================  =========
check                                 r11                                           limit
====================================  ============================================  =========
scan shift                            16 chains of 1,380 to 1,381 flops, 0 wrong
four-state reset, RTL and netlist     pass
clock insertion at SS                 355.4 ps                                      380 ps
clock skew at SS                      50.5 ps                                       60 ps
clock-pin slew, tree-cell inputs      40.1 ps, 41.0 ps                              45 ps
trunk wire on M6 and M7               99.4% of 1,438.6 um                           95%
outline, utilization, pins, chains    pass, 75.6% placed                            80%
static IR drop, VDD / VSS             1.75% / 1.73% (clock tree stage)              2.5%
====================================  ============================================  =========

The flow's own slacks of the same layout: +13.0 ps after placement, +18.8 ps after the clock tree,
+11.3 ps at SS and +6.3 ps of hold at FF after routing and after the ECO stage, no router
violation. ``signoff/pending`` has no row, and there is no ``tb/pending``. The placement row
``place_setup_slack`` was cleared by f01 and confirmed by r10 and r11.
