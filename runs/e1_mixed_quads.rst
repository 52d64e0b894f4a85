Run e1: the mixed-quad ECO on the routed block of release 1.1
==============================================================

Release 1.2 adds the mixed flag of slot bit 94 (see the interface notes, section Mixed quads) as
a functional ECO on release 1.1's routed database, whose final DEF the build still writes
byte-identical to run r13's (md5 d5072ffde8700a3ac3c0bd4d66d4a7da). The change's RTL, model and
testbench are ``eco/mixed_quads.patch``; ``make eco1-final`` applies it to a copy, synthesizes
the copy with the 1.1 settings, checks the registers that differ, adds the new logic to the
routed block and writes the ECO's final layout. The figures below come from the ECO stage and
own checks on the working tree of this record's commit, and from partial sign-off runs
(``--only``) of ``busselton_vbs_eco1`` on that build.

Registers that differ
---------------------

``scripts/eco_cones.py`` compares the two synthesized netlists by register name, and the stage
stops unless the list equals ``eco/registers.expected``: 60 registers added (the eight capture
registers of read-data bit 60 of the high-half record macros, 16 of record bit 124 in the
gather's lane and output registers, the 24 flags of ``u_group_mixed``, ``u_stage1_mixed`` and
``u_stage2_mixed``, and 9 of slot bit 94 of the rank slots, with 3 clock gates), 12 removed (the
writer's input and skid registers of reserved bit 124) and 117 changed (the eight record-write
registers of bit 124, 93 stage-2 registers of the compactor's merge logic, and the 16 bit-94
registers of the warp and final registers, which 1.1 kept holding 0). No existing vector
changed width. ``make eco-registers-test`` applies a patch that puts the flag into the 102-bit
lane word, and the check stops on it.

A register counts as changed where random simulation gives its inputs other values in the new
netlist than in the old, or where they depend on a new register. A first rule, which also
counted registers whose inputs depended on other old registers, flagged selects and open-slot
bits that synthesis had merely rebuilt, and its list moved with every resynthesis.

Trial cone extraction
---------------------

========================================================================  ========================
cones taken from the new netlist down to                                  cells to add
========================================================================  ========================
registers, ports and macro pins                                           2,855
and the D nets of unchanged registers                                     2,178
and routed nets of the same value (3,072 random words)                    1,107 and 145 inverters
the same, with the same start points required                             1,156 and 142 inverters
and the change folded into 10 routed nets (rectification)                 586 and 98 inverters
the released patch, whose writer compares before the skid select          854 and 159 inverters
========================================================================  ========================

Without the start-point rule, the equivalence proof found the copied logic wrong at a compactor register, where
a routed net with the same 3,072 random values depended on other inputs. Rectification finds new
nets that are a routed net with the change folded in (the compactor's full flags of each lane
with the mixed flag), moves that routed net's loads to the new net, and keeps the routed rank
logic behind it; each such move is kept only where the random words show more changed
registers right and none of the others wrong. The final proof (below) checks the result.

The first RTL computed the flag from the skid's output select, so its compares started about
580 ps into the cycle, and the writer's record-write registers of bit 124 stayed the worst
paths of the block (+6.8 ps after three rounds of repair). The patch now computes the flag for
the input register and the first skid entry apart and picks it like the beat, for 268 more
cells.

Clocks and scan
---------------

New registers join a clock net of registers of the same name stem, within 12 um of its gate or
buffer, with room in the release tree's load table and at most 40 ps on the release's extracted
wires; else they get a gate copy (ICGx3) or register buffer on the nearest leaf net that meets
the same rules. 25 copies were added. Joining nets by count alone gave 47.9 to 96 ps at the
capture registers and some gates once routed; ICGx2 copies read 47.7 ps. Each new register goes
behind the nearest flop of the nearest chain (lengths then 1,367 to 1,390), and 215 registers then
moved between neighbouring strips to 8 chains of 1,375 and 8 of 1,376. The new chain report is
``build/eco/layout/reports/scan_chains.rpt``.

Repair
------

The stage repairs on global routes first (two passes of slew and setup repair to 22 ps and hold
repair to 5 ps), routes, and then repairs on extracted wires only what misses. It fails unless
setup is at least +10 ps, hold +5 ps and nothing breaks a slew or capacitance limit.

=====================  ===========  ==========  =============
point                  setup (SS)   hold (FF)   electrical
=====================  ===========  ==========  =============
patch, global routes   -707.7       -8.1        not counted
after two passes       +19.8        +6.8        not counted
routed, extracted      +21.8        +7.0        27
round 1 (slew)         -6.7         +7.0        0
round 2 (setup)        +15.6        +7.0        0
=====================  ===========  ==========  =============

Tried and dropped, each in one run of this stage: start cells held by dont_touch, by locking or by
taking back their sizes and places after each repair, setup repair of failing paths alone
(``-few_cells``), and setup repair without rebuilding logic (``-skip_remap``). Each left the
change's paths between 250 and 2,800 ps short. Repairs that size cells only to their own
footprint and move none closed at +17.7 ps but still moved 1,669 start cells, because the
legalizer shifts the neighbours of new buffers; with every start cell of unchanged width locked
as well, the rounds ran away to -387.7 ps. No setting found here keeps every start cell in
place and meets the timing targets. A setup repair in the rounds that aimed at its
margin from +21.8 ps left -169.8 ps once routed, so the rounds repair setup only under the target.
The repair leaves the clock tree alone (``-skip_last_gasp``).

A later set of trials kept every start cell in place by construction. After each repair the
stage put moved start cells back and gave each resized one the widest size, in the repair's
threshold voltage, that still fits before its right-hand neighbour. Only new cells were then
legalized. One pass on global routes reached +17.7 ps (logic rebuilt in that pass stayed inside
the new cones, while a second pass rebuilt 89 start cells). Once routed, the block read +22.7 ps
and +7.0 ps but had 116 slew misses, and each round of repair on the routed block then lost
setup, to -130 ps after the first. The legalizer put the rounds' new buffers up to 16 um from
where the repair had placed them (DPL-9537), because no site was free nearer. The same rounds
with every start cell locked went from +1.2 to -304 ps in three rounds, and locking them during
the first pass as well left -95 ps before routing. Marking the cells that were sized back as
dont_touch and repeating each repair left -55 ps. The change's paths need room beside the start
cells of the writer, which the release layout does not have there: between 16 and 32 um from
the west edge and 32 to 96 um up, its cells fill 91 to 92% of the rows (tap cells counted, fill
not), against 77 to 86% in the 16 um strip beside it. So ``cells_moved`` stays open.

Before and after
----------------

==================================  =====================  ======================
figure                              release 1.1 (r13)      release 1.2 (e1)
==================================  =====================  ======================
cells added                         -                      2,504
cells removed                       -                      114 (112 replaced)
start cells moved                   -                      1,677
start cells resized                 -                      9,192 (8,226 in place)
placed standard cells               119,649                122,039
scan chains                         1,372 to 1,373 flops   1,375 to 1,376 flops
setup, ECO stage's extraction       +12.7                  +15.6
hold, ECO stage's extraction        +7.1                   +7.0
clock insertion, skew, slew         353.1, 49.8, 40.9      353.8, 50.0, 42.4
IR drop, own script                 0.91% / 1.00% (cts)    0.95% / 0.97% (routed)
==================================  =====================  ======================

The sign-off's slack, electrical, structure and equiv checks of ``busselton_vbs_eco1`` passed on
this build. Its frozen check fails on placement: the repair moved 1,677 start cells and rebuilt
2, which ``signoff/pending`` lists with the goals ``cells_moved`` and ``cells_added`` (2,504
against 2,500). Of the cells added, 956 are the change's logic, registers and clock-gate copies
and 1,548 the repair's (890 slew buffers, 369 rebuilt gates, 265 hold cells, 24 wire buffers).

Equivalence: ``make eco-equiv`` proves the synthesis of the patched RTL against the patched RTL
and the ECO's netlist against that synthesis, with clock gates read as enables (``tools/``); the
sign-off's equiv check proved the ECO's netlist against the resynthesized one. Own checks on the
ECO layout: ``eco-check-final``, ``eco-check-trunk``, ``eco-check-clock``, ``eco-check-ir``,
``eco-scan-shift`` and ``eco-reset-x`` passed; ``eco-check-cells`` misses at 122,039 placed
cells, as listed.

The picture ``doc/images/busselton_vbs_eco1_routed.png`` (``make eco-picture``) shows the routed
ECO layout without wires and the 2,504 added cells in red: the writer's compares at the west
edge, the gather's bit along the middle and the compactor's flags in the east.

The hand-off views built from the ECO layout (``make handoff HANDOFF_LAYOUT=build/eco/layout``,
in the CI run on 7c4b6fb) stopped in ``scripts/finish_model.py``: at 21 output ports
(``out_data[618]``, ``[367]``, ``[359]``, ``[353]``, ``[338]`` and others) the timing writer's
clock-to-output arcs differed from the flat block's arrivals by 10 to 30 ps, against the check's
20 ps. The cause was in the make rules. The abstract and model sessions took their database and
SPEF from ``LAYOUT_DIR``, which always named the 1.1 layout, so the LEF and the three models were
written from release 1.1 while the flat figures came from the ECO. On ``out_data[367]`` and
``[359]`` the ECO's hold cells add about 25 ps early, and on ``out_data[618]`` its resized
buffers take 12.4 ps off. On one layout the router's timer and OpenSTA agree within 0.4 ps:

=================  ======================  ======================
port, SS           ECO, router / OpenSTA   1.1, router / OpenSTA
=================  ======================  ======================
``out_data[618]``  530.6 / 530.9 (max)     543.0 / 543.4
``out_data[367]``  395.0 / 395.1 (min)     370.0 / 370.1
``out_data[359]``  401.8 / 401.8 (min)     375.0 / 375.1
=================  ======================  ======================

Since 5615cec both sessions read ``HANDOFF_LAYOUT``'s database, and since ec76b11 ``make
handoff`` builds the ECO's views, with a stamp on the layout that renews every view when it
changes. On the ECO layout the models are within 4.42, 3.33 and 2.80 ps of the flat block at SS,
TT and FF (20 ps allowed), and ``check-models``, ``check-abstract`` and ``check-handoff-sdc``
pass, as they still do for the 1.1 layout. The ECO's LEF equals that of 1.1.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 5cfcb16, alone on the machine,
built release 1.1 and the ECO from scratch (the ECO stage gave the same +15.6 ps, 2,504 cells
added and 1,677 moved as above) and ran both configurations, then the own checks.

- ``busselton_vbs``: SIGNOFF PASS, 28 checks passed, with r13's figures (setup +22.1 ps, hold
  +6.6 ps, 16,152.0 um2, 256.9 mW).
- ``busselton_vbs_eco1``: SIGNOFF FAIL, 26 passed, failed ``rtl``, open ``frozen`` and ``goals``
  as listed. Lines from its report::

    OPEN  frozen       5 of 6 items passed, 388 s
    PASS  slack        42 of 42 items passed, 768 s
    FAIL  rtl          5 of 6 items passed, 1436 s
            fail registers: 95 of 22162 registers' next states differ from the RTL
            note: 3 registers of the RTL have no partner: u_compactor.stage2_place_b[0][0],
            u_compactor.stage2_place_a[0][0], u_compactor.stage2_place_f[0][0]
    PASS  mutants      2 of 2 items passed, 2779 s
    OPEN  goals        10 of 12 items passed, 0 s
            fail cells_added: 2504 (at most 2500)
            fail cells_moved: 1677 (at most 0)

- Its figures: setup +24.9 ps (SS), hold +6.5 ps (FF), +18.2 and +11.5 ps of hold at SS and TT,
  16,425.7 um2, 257.5 mW, tile rate 91, first-warp latency 108, the mixed-share run 92 cycles,
  coverage 99.6% / 99.5%, mutants 93.3% / 80.0%, cells added 2,504, removed 114, resized 9,192,
  moved 1,677, nets rerouted 19,320.
- Own checks: all passed on both layouts but ``check-cells`` and ``eco-check-cells``, as listed.

The three registers that the ``rtl`` check missed hold constant selects of lane 0's first rank,
which synthesis drops as it does in release 1.1; from a free start the checker then finds the
rank slots they feed different. The equivalence proof shows the ECO netlist equal to the patched RTL, so they
are listed under ``[[retimed]]`` (806e9b5). The ``rtl`` check alone, run again on the same build
with its own output folder, passed: ``PASS rtl``, with a note that 249 of 70,540 compare points
rest on 20,000 random cycles.

Not done: the ``--release`` runs of both configurations.
