Run r16: release 1.2 with every pair in one cycle and the leakage recovery, and its sign-off
============================================================================================

Two changes followed run r15. The compactor now sends a group's two segments in one cycle
whatever their draws' kinds and the warp's fill (d0d0097, run b03), and the ECO stage gives
spare setup slack to leakage by moving cells off the clock tree to slower Vt flavours
(6c38ee9). Run r16 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of ee55cb8,
with ``build/`` empty and an empty ``HOME``, alone on the machine but for the hand-off views of
the same layout, built in another checkout. It built the block in 4 minutes, and its final DEF
(md5 a9ea3eb2) was the same, byte for byte, as that of the scratch build on which the figures
below were first read.

Layouts on the way
------------------

Slacks are from the stage logs, on extracted wires, area and power from the sign-off's placement
and power checks (``signoff run --only placement,power``).

====  =========================================  ===========  ===========  =========  ========
run   change                                     setup, SS    hold, FF     area um2   power mW
====  =========================================  ===========  ===========  =========  ========
n05   RTL of d0d0097, flow of release 1.2        +22.3        +7.6         16,741     259.34
n06   and the leakage recovery down to 45 ps     +19.8        +7.3         16,741     258.71
n07   the recovery down to 27 ps (scratch)       +15.1        +7.3         16,741     258.63
====  =========================================  ===========  ===========  =========  ========

The new RTL synthesizes to 76,704 cells and 17,166.1 um2 with the macros (r15: 76,828 and
17,154.2). Its placement drew the key buffer into its western strip, as r15's did, and the tree
stage needed no end copy. 15.8% of the routed block's cells were SLVT, against 12.2% in r15.

Leakage recovery. On n05's routed block, 38,029 SLVT cells off the clock tree had over 20 ps of
setup slack at their outputs. A first scratch trial that moved every such cell with over 30 ps
to LVT and with over 80 ps to RVT in one step left setup at -210 ps, since the paths through
many such cells lost their slack many times over. The ECO stage therefore
moves a cell one flavour in each round and times the block again between rounds, from over
120 ps of slack down to over 45 ps, and only cells whose output slew stays under 50 to 40 ps. In
n06 this moved 19,242 cells (3,786 now LVT, 15,456 RVT), and no step had to be taken back.
Leakage at SS fell from 5.26 to 4.75 mW and internal power from 205.55 to 205.44 mW, and the
SRAMs' 225.7 mW stayed as they were. Two more rounds, down to 27 ps (n07), moved 1,660 cells
more and took 587 steps back, for 0.08 mW and 4.7 ps of setup; they were not kept. A scratch
run with a setup margin of 30 ps, above the block's own 22.3 ps, took 222 steps back and then
failed the stage, as it must.

Area. The recovery changes no footprint. A scratch script summed, over every cell off the clock
tree whose worst path keeps over 40 ps on n05's routed block, the area that its smallest
equivalent cell of the same flavour would save: 59 um2. Most of these cells are of the
smallest size already, so downsizing cannot bring the block from 16,741 to 16,500 um2. The
recovery of area and power at the start of the ECO stage that run r15 tried saved about 1% and
was taken back. The miss stays listed with its causes.

The place stage of n05 and n06 ends 29.2 ps short of setup, on the path from stage 1 of the
compactor to ``stage2_trailing_rank_a``: for a pair, the trailing block's rank is read on the S
chain, which counts from the head segment's lane count, and that count is then taken off. The
clock tree stage's repair takes the block to +7.7 ps, routing to +22.3 ps, and sign-off reads
+27.0 ps. CI's slack gate failed on it in the first CI run of these commits (8cacf2e, 27 passed,
1 failed), and the miss is now listed as ``place_setup_slack``.

n08 (0f2103d, taken back in 4469258) counted the second segment's coarse ranks on a chain of its
own from 0, which gives the trailing rank and the segment's count with no subtraction. A first
version of it restarted that chain behind the second segment too and lost the count; the bench's
``conflicts``, ``ready_random`` and ``random`` seed 1 runs failed on it. The mended version passed
the bench and gave the lane figures of run b03 unchanged. It synthesized to 76,383 cells and
17,148.4 um2, and placed at +13.7 ps, with +16.4 ps after the tree and +19.2 ps routed. But its
placement drew 2,384 clock gates against n06's 2,055, 204 more of them copies of the key
buffer's gates, whose registers it spread wider in their western strip, and sign-off's power
check read 260.28 mW (clock power 16.07 against 14.54 mW) at 16,734 um2. That misses the power
goal, so the RTL went back to that of n06, whose layout r16 signs off. The power goal's margin
(0.19 mW) is therefore smaller than the spread of clock-gate copies between placements of one
netlist.

Sign-off
--------

``busselton_vbs`` took 44 minutes and ended in SIGNOFF OPEN. Every check passed but ``goals``,
whose one miss is listed::

    PASS  slack        42 of 42 items passed, 662 s
    PASS  power        4 of 4 items passed, 1328 s
    PASS  ir           2 of 2 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 2385 s
    PASS  mutants      2 of 2 items passed, 2624 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail cell_area_um2: 16741 (at most 16500) [open: ...]
    figures: bench_tile_cycles=94 bench_first_warp_cycles=112 bench_conflict_tile_cycles=199
      synth_cells=76679 cell_area_um2=16741 power_mw=258.71 setup_slack_ns=0.026995
      hold_slack_ns=0.007171
    SIGNOFF OPEN busselton_vbs (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

The power goal passed at 258.71 mW, so its row left ``signoff/pending`` before the run. The
check ``rtl`` proved 22,041 of 22,317 registers' next states, and 64 random runs of 20,000 cycles
found no difference on the rest. Coverage read 99.6% of lines and 99.6% of branches, the two
branches left being the open slot kept in a final register, as before. The mutant check read
93.3% of all mutants and 75.0% of the control ones; its seven survivors all have their reasons
in the verification notes, and the note on ``head_all_cont`` left with that logic.

==========================  ============  ============  ============  ==============
figure                      release 1.1   r15           r16           limit or goal
==========================  ============  ============  ============  ==============
setup, func, SS (ps)        +22.1         +29.3         +27.0         +10
hold, FF (ps)               +6.6          +6.9          +7.2          +5
tile rate (cycles)          91            94            94            106
first warp (cycles)         108           112           112           128
synthesized cells           73,575        76,803        76,679
placed cells                119,649       125,748       126,555       90,000
cell area (um2)             16,152.0      16,682        16,741        16,500
power (mW)                  256.9         260.54        258.71        258.9
SLVT share                  12.23%        12.23%        8.9%          28%
flops on the chains         21,960        22,169        22,158
==========================  ============  ============  ============  ==============

The tile rate and first-warp figures of release 1.1 come from its own workload; on the workload
of release 1.2 its RTL gives 107 and 141 cycles. At eight lanes the workload's groups never hold
two draws, so the new pairing leaves its figures as they were in r15.

Own checks and views
--------------------

After the sign-off, ``make signoff`` ran the own checks on the same build, and ``make`` ended
with exit 0. ``scan-shift`` passed on 16 chains of 1,384 and 1,385 flops, ``reset-x`` passed on
the RTL and the routed netlist, ``check-clock`` read 352.4 ps of insertion, 44.7 ps of skew and
40.1 ps of clock slew (40.6 ps at tree cells), ``check-trunk`` 99.3% of the trunk on M6 and M7,
``check-cells`` an SLVT share of 8.9%, ``check-final`` passed, and ``check-ir`` read 1.08% and
1.02% at the clock tree stage. ``check-placed`` missed at 126,555 placed cells, as listed.

The hand-off views were built and checked on another build of the same DEF (a9ea3eb2), with
``make handoff check-abstract check-models check-handoff-sdc``, which passed at both operating
points. ``--release`` was not run, since it accepts no open item.
