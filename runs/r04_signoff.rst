r04: whole sign-off of the frozen design
========================================

The layout was built from a clean clone of commit f91314f (flow of 468f089: the shorter clock
tree of c04 and setup repair that takes out no buffers) and ``signoff run
signoff/busselton_vbs.toml -j 4`` ran on it in both modes at SS, TT and FF, with CI and scratch
runs sharing the machine. The flow routed with no router violation, setup +24.5 ps at SS and hold
+4.1 ps at FF on its own extraction. Figures that rest on an SRAM path are estimates, because the
macro views are typical-only.

Results in the order the run printed them::

    PASS  lock, placement, size, design, structure, grid, crossings, coverage, lvs, equiv,
          macros, bench, electrical (13 of 13), parasitics, slack (42 of 42), corners, power,
          ir, rtl, routing, gatesim, mutants, exceptions, constrained, clocks, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 312 of 'Max. vertical width of M6 : 640nm' at (41.14, 82.08),
            (42.53, 82.08), (45.25, 82.08) and 309 more; stock blocks have none
            note: the deck ran on 68 of the die's 338 windows
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for busselton_vbs: run once with --record, and commit it
    SIGNOFF FAIL busselton_vbs (not signed off): 27 passed; failed: drc, record

    figures: bench_tile_cycles=91 bench_first_warp_cycles=108 synth_cells=71178
    die_area_um2=32758 core_area_um2=31933 cell_area_um2=17783 power_mw=258.93
    setup_slack_ns=0.0277 hold_slack_ns=0.004074 clock_latency_ns=0.347 clock_skew_ns=0.049

Worst slack of each mode and corner, from the run's figures:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +27.7       +17.7
func   TT      +123.7      +10.6
func   FF      +165.0      +4.1
shift  SS      +4,610      +17.7
shift  TT      +4,733      +10.6
shift  FF      +4,796      +4.1
=====  ======  ==========  =========

Both failures of r03 are gone: electrical passes 13 of 13 and slack 42 of 42, the shift hold at
the scan inputs included. The sign-off reads setup at SS 3 ps better than the route stage's own
extraction (+24.5 ps). The record check failed only because the project had no recorded figures
yet; a run with ``--record`` writes them.

drc failed on one rule, M6.W.2 (at most 0.64 um of vertical width on M6), with 312 markers in
the 68 windows that the deck drew. Each marker is 0.374 x 1.574 um, the M6 pad of a via stack
from an M5 strap up to a 1.6 um M8 strap. Commit 9482532 limits those stacks to six rows of cuts,
which leaves the widest M6 pad 0.454 um tall. That layout is run r05, below.

The project's own checks on the same layout (``make check-final check-cells scan-shift reset-x
check-clock check-trunk check-ir``):

====================================  ============================================  =========
check                                 r04                                           limit
====================================  ============================================  =========
outline, utilization, pins, layers    pass, 75.8% placed                            80%
scan chains                           16, of 1,380 to 1,381 flops                   16
SLVT share of the logic cells         13.65% of 119,440                             28%
scan shift, four-state reset          pass, pass
clock insertion at SS                 381.4 ps                                      380 ps
clock skew at SS                      57.1 ps                                       60 ps
clock-pin slew, tree-cell inputs      44.1 ps, 48.5 ps on two leaf-buffer inputs    45 ps
trunk wire on M6 and M7               99.4% of 1,460 um                             95%
static IR drop, VDD / VSS             1.57% / 1.47%                                 2.5%
====================================  ============================================  =========

r05: the via stack change
-------------------------

Commit 9482532 changes the power grid, so every stage ran again (scratch build of its flow files).
The placement moved with the grid: setup at SS after placement went from -35.4 to -92.4 ps, and
the route stage ended at +9.1 ps at SS and +6.1 ps of hold at FF, with no router violation. The
project's checks: insertion 379.2 ps, skew 53.6 ps, clock-pin slew 46.7 ps and tree-cell inputs
45.9 ps (both over 45), trunk 99.4%, SLVT 9.91% of 120,913 cells, IR drop 1.75% and 1.74%, scan
shift and all floorplan targets pass.

``signoff run --only drc,grid,parasitics,slack,electrical,ir`` on that layout::

    PASS  grid, parasitics, ir
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst load_slew68175/A 0.08654 ns (at most 0.08),
            u_writer.u_skid_first.chunk[2].stored[92]$_DFF_P_/SE 0.08653 ns (at most 0.08)

The via stack change cleared M6.W.2 in the windows drawn. The five pins are on the scan-enable
tree, which the shift session repairs to the 80 ps cap on placement estimates; routing added the
rest. A whole sign-off with ``--record`` was also started on this layout, to write the figures
that the record check reads. It was stopped unfinished at the end of this pass, and its verdicts were not read.

r06: a slew margin on the scan-enable tree
------------------------------------------

Commit 781057c keeps 15% of the cap in hand when the shift session repairs slew (914 buffers in
677 nets, against 860 in 662). The stages from the shift session on ran again, in the clean clone
of r04 brought to that commit, and the route stage ended at +9.7 ps at SS and +6.4 ps of hold at
FF with no router violation. The project's checks all pass on this layout, the clock tree
included, by thin margins:

====================================  ============================================  =========
check                                 r06                                           limit
====================================  ============================================  =========
clock insertion at SS                 374.2 ps                                      380 ps
clock skew at SS                      51.3 ps                                       60 ps
clock-pin slew, tree-cell inputs      42.4 ps, 44.1 ps                              45 ps
trunk wire on M6 and M7               99.5% of 1,430 um                             95%
SLVT share of the logic cells         10.39% of 119,829                             28%
static IR drop, VDD / VSS             1.75% / 1.74%                                 2.5%
scan shift, reset, floorplan targets  pass
====================================  ============================================  =========

``signoff run --only parasitics,slack,electrical`` on that layout passed slack 42 of 42 and
failed electrical on two scan-enable pins at 81.8 ps against 80.

r07: the scan-enable tree repaired on global-route wires
--------------------------------------------------------

Commit a0f97e5 sets ``scan_en`` free of its case analysis for the route stage's ``repair_design``
after global routing, which found 9 nets over and inserted 44 buffers. The route stage ended at
+13.2 ps at SS and +6.6 ps of hold at FF with no router violation. This is the flow of the last
commit of this pass::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    SIGNOFF PARTIAL busselton_vbs (not signed off): 3 passed

Setup at SS +20.6 ps in func and +4,602 ps in shift, hold at FF +6.6 ps in both. The clock check
reads insertion 374.8 ps, skew 51.6 ps, clock-pin slew 44.1 ps and tree-cell slew 44.3 ps, and
check-final passes; the other project checks were not repeated on this layout, whose clock tree
stage is that of r06. No whole sign-off has run on it yet.

