r08: make signoff from a clean checkout
=======================================

A clean clone of commit 7a4d377, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record``: libraries, synthesis, every layout stage, the GDS, the whole sign-off in
both modes at SS, TT and FF, and then the project's own checks. The flow took seven minutes and
the sign-off about 90, with a CI run sharing the machine for the first hour. The layout is the
same as r07's: the route stage ended at +13.2 ps at SS and +6.6 ps of hold at FF, with no router
violation. Figures that rest on an SRAM path are estimates, because the macro views are
typical-only.

Results in the order the run printed them::

    PASS  lock, placement, design, size, structure, grid, crossings, lvs, bench, equiv, coverage,
          macros, rtl, parasitics, electrical (13 of 13), slack (42 of 42), corners, routing,
          power, ir, drc (3 of 3), gatesim, exceptions, constrained, clocks, sdc, mutants, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row busselton_vbs:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL busselton_vbs (not signed off): 28 passed; failed: record

    figures: bench_tile_cycles=91 bench_first_warp_cycles=108 bench_conflict_tile_cycles=206
    synth_cells=71178 die_area_um2=32758 core_area_um2=31933 cell_area_um2=17719
    wire_length_um=8.3975e+05 power_mw=258.47 period_ns=0.714 setup_slack_ns=0.020592
    hold_slack_ns=0.006574 timed_endpoints=97743 exceptions=10 excepted_endpoints=54

Every check that judges the design passed. record failed only on its pending row: the run wrote
the figures that the row was waiting for, and a row with nothing failing under it must go.
Commit 487d3b5 commits ``runs/signoff.csv`` from this run and removes the row. The target itself
exits 1 for that failure; every own check after it passed.

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +20.6       +19.2
func   TT      +114.6      +11.2
func   FF      +157.2      +6.6
shift  SS      +4,601.8    +19.2
shift  TT      +4,713.4    +11.2
shift  FF      +4,777.0    +6.6
=====  ======  ==========  =========

Coverage read 99.5% of lines and 99.4% of branches, mutants 93.3% (80.0% of the control draw).
drc ran on 68 of the die's 338 windows, as the command draws them.

The project's own checks, run by the target after the command:

====================================  ============================================  =========
check                                 r08                                           limit
====================================  ============================================  =========
scan shift                            16 chains of 1,380 to 1,381 flops, 0 wrong
four-state reset, RTL and netlist     pass
clock insertion at SS                 374.8 ps                                      380 ps
clock skew at SS                      51.6 ps                                       60 ps
clock-pin slew, tree-cell inputs      44.1 ps, 44.3 ps                              45 ps
trunk wire on M6 and M7               99.4% of 1,425.9 um                           95%
SLVT share of the logic cells         10.20%                                        28%
outline, utilization, pins, chains    pass, 75.6% placed                            80%
static IR drop, VDD / VSS             1.75% / 1.74%                                 2.5%
====================================  ============================================  =========

Equivalence of the routed netlist
---------------------------------

The equivalence checker had given no answer on the routed netlist, because the clock tree stage
copies clock gates and the copies had no partner in the RTL. Commits 0b477cd and c443732 prove a
layout netlist as a chain: the placed netlist against the RTL, then the clock tree, route and
final netlists each against the one before, with registers paired by name and copied gates
allowed. On this layout ``make equiv NETLIST=build/layout/final.v`` proved all four steps
(exit 0, about a minute), and ``make equiv-test``, which swaps the A1 and B inputs of one AO21
gate in a copy of the final netlist, ended in a difference (exit 1) as it must. The steps assume
that the copies of one gate power up alike.

p03: a second setup repair at placement (scratch, not taken)
------------------------------------------------------------

Placement ends at -92.4 ps at SS. The worst path runs from rst_n through seven buffers, the reset
bypass mux and one AND gate to out_valid (446 ps against 354); register paths stand at -28.4 ps.
The placement stage's last repair_design buffers the reset net after its timing repair, which
adds two of those buffers. A scratch build of 7a4d377 with a second ``repair_timing -setup`` after
that repair_design reached +13.0 ps after placement and +9.7 ps after routing, but it left six
registers of one clock gate at 47.8 ps of clock-pin slew (limit 45), and slew violations at
placement that the later stages repaired.

Two follow-ups were tried on the same build. Setting every clock cell FIRM after the tree was
sized gave 52.3 ps, because the registers then moved further (up to 20 um) to make room for the
hold buffers. Setting the registers FIRM as well kept every register in place and gave 44.6 ps
of clock-pin slew, 41.7 ps at tree-cell inputs, insertion 372.6 ps and skew 48.5 ps, with the
route stage at +11.3 ps and +4.9 ps of hold at FF. A last variant that also sized the clock cells
toward 37 ps stopped in global routing (GRT-0232), with a second make of the same build folder
started by mistake while it ran, so that run shows nothing. There was no time left for a whole
sign-off of a changed flow, so none of these changes was taken and the flow stays at r08's. The measurements show that the
clock-pin slew margin is thin for two reasons: registers move by up to 10 um in the legalizing
after the tree, and routed gate nets read about 5 ps slower than the tree stage's estimate.

r09: the whole run repeated with the recorded figures
-----------------------------------------------------

A clean clone of commit 487d3b5 took r08's build folder, in which only the GDS merge ran again
(the layout is byte-identical), and ran ``make signoff`` while a CI run shared the machine::

    ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 5416 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see build/signoff/busselton_vbs/timing/shift/SS/audit.log
    FAIL  record       13 of 14 items passed
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions,
            max_delays_ns, timed_endpoints
    SIGNOFF FAIL busselton_vbs (not signed off): 24 passed; failed: clocks, sdc, constrained,
          exceptions, record

Every other check passed, and the 12 figures that were measured lie within the record's bounds.
The constraint audit of the shift mode, which took about 85 minutes in r08, hit its 60-minute
time-out under the extra load, and the four checks that rest on it and the four figures they give
failed with it. The run says nothing about the design on those checks. The sign-off configuration
now sets ``patience = 5``; no whole run has been made with it. The own checks after the command
all passed again.
