Run r15: release 1.2 laid out from its RTL, and its sign-off
============================================================

Release 1.2 carries the mixed flag of slot bit 94 in ``rtl/`` and the compactor's read-ahead of
table entries, so the block was laid out again from its RTL with the flow of release 1.1, and the
mixed-quad ECO of ``eco/`` left the build. Run r15 was ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of 25127d1, with ``build/`` empty and an empty ``HOME``, alone on the
machine. It built the block in 5 minutes, and its final DEF (md5 8f8edbda) was the same, byte
for byte, as that of two earlier builds of the same RTL and flow.

Layouts on the way
------------------

Three builds of the new RTL decided the release. Slacks are from the stage logs, area from the
sign-off's placement and power checks.

=========================================  ==========  ==========  ==========  =========  ========
RTL                                        placed      routed      hold, FF    area um2   power mW
=========================================  ==========  ==========  ==========  =========  ========
1.1 with the mixed flag (b54757e)          +18.2       +19.5       +6.1        (stage     (not run)
                                                                               failed)
and the read-ahead (7af40ff)               +17.1       +28.2       +6.9        16,695     260.43
and the pairing of segments (cd8822b)      +13.5       +21.8       +7.2        16,682     260.54
=========================================  ==========  ==========  ==========  =========  ========

The first build failed in its ECO stage. Its global placement had spread the key buffer's 5,120
flops over a band 100 um wide in the middle of the core, where release 1.1 keeps them in a strip
along the west edge, so the clock-gate groups of 16 registers within 20 um came to 1,893 copies
against 1,230. The H-tree end over the writer then needed three copies of its buffer on the
level-2 net, whose inputs read up to 64 ps of routed slew against the 45 ps limit (review row
C8). The stage's slew repair buffered clock nets, setup fell to -785 ps, and the stage stopped.
The next two builds placed the key buffer in its western strip again, needed two and then no
copies of an end buffer, and closed with no miss left in the ECO stage. Nothing in the flow
holds the key buffer to that strip, so C8 stays open.

Area and power
--------------

The two goals that release 1.1 set, 16,500 um2 and 258.9 mW, are missed, and both are listed in
``signoff/pending``. Synthesis gives 17,154.2 um2 with the macros, against 16,846.0 for release
1.1: the mixed flag adds about 100 um2 and the read-ahead and pairing about 200. The layout adds
its repairs and 2,417 clock gates with their copies, against 2,138.

We tried to give the routed block's spare setup slack to area and power with a recovery round
at the start of the ECO stage (``repair_timing -recover_power 100``), on copies of the routed
database of 7af40ff in scratch folders, with the stage otherwise as it is.

=====  =================================  ==============================================
trial  margin kept                        result
=====  =================================  ==============================================
1      15 ps                              17,734 cells resized, -0.9% area, worst 13.6 ps;
                                          taken back
2      10 ps                              17,121 resized, -0.9%, worst 9.6 ps; taken back
3      12 ps                              16,567 resized, -1.0%, worst 10.4 ps; taken back
4      10 ps, 60% of paths                as trial 2
5      14 ps, ends counted from 8 ps      16,522 resized, -0.9%, worst 12.2 ps; taken back
6      12 ps, ends counted from 5 ps      as trial 3
7      12 ps, one cell at a time          nothing changed
=====  =================================  ==============================================

Each time the router timed the result in full, found one to six ends under the margin, and took
the whole recovery back. None of the trials is in the flow.

The power goal is release 1.0's power on the workload of its time. The workload now ends with 16
full tiles of 32 draws, and run b01 read 261.16 mW for release 1.0 and 259.03 mW for release 1.1
on it. About 2.2 mW of the 3.6 mW above release 1.1's 256.9 mW come from the workload.

Sign-off
--------

``busselton_vbs`` took 48 minutes and ended in SIGNOFF OPEN. Every check passed but ``goals``,
whose two misses are listed::

    PASS  slack        42 of 42 items passed, 1046 s
    PASS  electrical   13 of 13 items passed, 1039 s
    PASS  rtl          7 of 7 items passed, 1954 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  mutants      2 of 2 items passed, 2824 s
    OPEN  goals        4 of 6 items passed, 0 s
            fail cell_area_um2: 16682 (at most 16500) [open: ...]
            fail power_mw: 260.54 (at most 258.9) [open: ...]
    figures: bench_tile_cycles=94 bench_first_warp_cycles=112 bench_conflict_tile_cycles=200
      synth_cells=76803 cell_area_um2=16682 power_mw=260.54 setup_slack_ns=0.029279
      hold_slack_ns=0.00692
    SIGNOFF OPEN busselton_vbs (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

Two entries of the configuration came from a whole sign-off of the 7af40ff layout, made before
r15 and stopped before it ended: the unread reserved inputs ``in_data[124+128j]``
failed ``structure``, and 95 registers behind the three constant rank selects that synthesis drops
(``u_compactor.stage2_place_{a,b,f}[0][0]``) failed ``rtl``. Both now stand in the configuration
with their reasons, as they did in the ECO's. In r15, 264 of 71,030 compare points of ``rtl``
rest on its random runs, with no difference in 64 runs of 20,000 cycles.

The mutant check passed at 90% of all mutants and 70% of the control ones, which is the bar
(release 1.1: 93.3% and 80.0%). Six of its nine survivors lie in the compactor's pairing and
trailing-block logic. After r15, seven tiles added to the coarse run catch one of them (the
inverted ``!stage1_pair`` of lane 2), the other eight have their reasons in the verification
notes, and the mutant check of CI on d41d8c7 read 90% and 75%.

==========================  ============  ============  ==============
figure                      release 1.1   release 1.2   limit or goal
==========================  ============  ============  ==============
setup, func, SS (ps)        +22.1         +29.3         +10
hold, FF (ps)               +6.6          +6.9          +5
tile rate (cycles)          91            94            106
first warp (cycles)         108           112           128
synthesized cells           73,575        76,803
placed cells                119,649       125,748       90,000
cell area (um2)             16,152.0      16,682        16,500
power (mW)                  256.9         260.54        258.9
SLVT share                  12.23%        12.23%        28%
flops on the chains         21,960        22,169
==========================  ============  ============  ==============

The tile rate and first-warp figures of the two releases come from different workloads: on the
workload of release 1.2, the RTL of release 1.1 gives 107 and 141 cycles.

Own checks and views
--------------------

After the sign-off, ``make signoff`` ran the own checks on the same build, and ``make`` ended
with exit 0. ``scan-shift`` and ``reset-x`` passed, ``check-clock`` read 353.4 ps of insertion,
45.7 ps of skew and 41.7 ps of clock slew, ``check-trunk`` 99.3% of the trunk on M6 and M7,
``check-cells`` an SLVT share of 12.23%, ``check-final`` 16 chains of 1,385 to 1,386 flops, and
``check-ir`` 1.18% and 1.23%. ``check-placed`` missed at 125,748 placed cells, as listed.

The hand-off views were built and checked on another build of the same DEF (8f8edbda), with
``make handoff check-abstract check-models check-handoff-sdc``, which passed. ``--release`` was
not run, since it accepts no open item.
