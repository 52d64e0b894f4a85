Integration notes
=================

Busselton-VBS is hardened once, as a flat block of 255.96 x 127.98 um, and the GPU places it four
times, once beside each shader cluster. Each copy sits between its cluster's HSR unit, which
drives the input stream on the west edge, and shader dispatch, which takes the warps on the east
edge. The port behaviour itself is in :doc:`interface`, and every figure that depends on the corner is collected under "Figures by
corner" at the end, so that a later run changes them in one place.

Views
-----

``make handoff`` writes the views into ``build/handoff/``. It runs the flow up to the GDS first
when ``build/`` does not hold it yet.

====================================  ==========================================================
file in ``build/handoff/``            contents
====================================  ==========================================================
``busselton_vbs.gds``                 the layout, merged with the kit's standard cells
``busselton_vbs.lef``                 abstract: size, signal pins, supply pins on M9 and
                                      obstructions
``busselton_vbs.v``                   final netlist, with the scan chains stitched
``busselton_vbs.spef``                parasitics of the routed block. The kit has one extraction
                                      rule set, so this one file serves every corner
``busselton_vbs_func_SS.sdc``         constraints of the functional mode at SS, with
                                      ``_TT`` and ``_FF`` copies for the other corners
``busselton_vbs_shift_SS.sdc``        constraints of the scan shift mode at SS, with ``_TT``
                                      and ``_FF`` copies
``busselton_vbs_SS.lib``              timing model at SS, the automotive-grade view. Its arcs
                                      carry the 5% OCV and 8% aging derates, its pins the 80 ps
                                      data and 45 ps clock transition caps, and it states the
                                      latency of ``gpu_clk``
``busselton_vbs_TT.lib``              timing model at TT
``busselton_vbs_FF.lib``              timing model at FF
====================================  ==========================================================

Each timing model is written in a session of its own, with only that corner's libraries loaded,
so that no model takes a clock-to-output time from another corner. Two more files are named by
their path in the repository rather than copied: ``scripts/derive_libs.py``, which derives the
SS, TT and FF library set from the kit with the transition caps, and ``flow/pin_order.cfg``,
which fixes the pin order.

``make check-models`` holds each model to the flat routed block at two operating points, the
constraints' own (5 fF on every output, ``gpu_clk`` from the BUFx4 driver) and 20 fF on every
output with a 30 ps transition at ``gpu_clk``. Every port group must come within 2 ps at both.

The SDC files are our constraints in plain SDC, one for each mode and corner. The SDCs in
``constraints/`` count the port budgets from the mean clock arrival at our registers through a
procedure of the sign-off, which a chip's flow does not have. ``scripts/handoff_sdc.tcl`` writes
the hand-off copies from them and the routed block. Each copy counts the budgets from two virtual
clocks, ``gpu_clk_inputs`` and ``gpu_clk_outputs`` (``scan_clk_*`` in shift mode), whose source
latency is the early and late clock arrival at the register nearest that mean at its corner, and
it propagates the block's own clock. The register and its arrival are named in a comment of the
copy. The latency at FF is about 100 ps below that at SS, so a copy holds only at the corner in
its name, and only for the routed block's own netlist and parasitics.

``make check-handoff-sdc`` reads each copy in an OpenSTA session of its own, on the final netlist
and SPEF, and our SDC in another. Every port must have the same setup and hold slack under both,
within 0.001 ps, and the session must print nothing while it reads the copy.
``check-handoff-sdc-test`` spoils the SS functional copy twice, once with the inputs' late
latency 10 ps higher and a load on a missing port, and once with the sign-off's procedure called
again, and the check must reject both.

In shift mode OpenSTA passes only the falling edge of ``scan_clk`` through a clock gate once
``scan_en`` is held high, because the gate's Liberty arcs for that state are fall arcs alone. On
the 1.2 layout the 19,304 registers behind clock gates then see no rising edge, so the mean of the
shift copies counts the 1,300 others, and those registers' endpoints are unconstrained in that
mode. Whether the sign-off's shift figures below are limited in the same way has not been
checked.

Clocking
--------

The block runs on ``gpu_clk`` at 1.4 GHz (714 ps). The pin is at the southwest corner on M7.
Port delays count from the mean clock arrival at our registers, not from the ``gpu_clk`` pin,
because measured from the pin an output would have 714 - 20 - 360 - 380 = -46 ps. The GPU's clock
tree must therefore clock the HSR unit's output registers and dispatch's input registers at that
arrival, which is the ``gpu_clk`` latency in the clock table below and is stated in the SS model.
Our own port registers sit close to the mean, within the offset given in the same table.

A neighbour whose registers are clocked d ps off our latency shifts its whole interface by d. The
block's own slack absorbs the shift up to the figures of the clock table, with the neighbour
using all of its budget (290 ps outside for ``in_*``, 360 ps for ``out_*``, and a minimum delay of
0 ps). Any mismatch beyond them comes straight off the neighbour's budget. For example, if the
table allows the HSR unit 40 ps late and it is clocked 60 ps late, it has 290 - 20 = 270 ps left
for its clock-to-output and wire. A late HSR unit costs setup on ``in_*`` and hold on ``in_ready``, and an early one costs hold
on ``in_*``. A late dispatch costs setup on ``out_ready`` and hold on ``out_*``, and an early one
costs hold on ``out_ready``.

Port timing
-----------

Every port of the functional stream has a register right behind or in front of it. The input
flops take ``in_*`` with at most one gate in front (``in_valid`` is ANDed with the registered
ready), and ``out_*`` leave the output register with no logic after it. ``out_ready`` reaches
only the clock-gate enables of that register and its valid and skid flags. ``in_ready`` and
``out_valid`` pass one AND gate with the reset. The port table below gives the slack of each
interface at each corner, with the budgets of the constraints.

``rst_n`` is asynchronous. The constraints bound it to one period with no hold check, so its
paths through the synchronizer's clear to ``out_valid`` and ``in_ready`` have 714 - 360 = 354 ps
and 714 - 290 = 424 ps. The Busselton-VBS specification gives the reason in its section "Reset
sequence".

Pins
----

Pins follow the data: the input stream on the west edge, the warps on the east edge, and clock,
reset, test and scan on the south edge. The north edge has none. Within a group the pins are
spread evenly over the span below, each on the nearest routing track, and the layers alternate
pin by pin. Port lists run south to north on the west and east edges and west to east on the
south edge.

=====  ==================  =======  ==========================================================
edge   span (um)           layers   ports in order
=====  ==================  =======  ==========================================================
south  1.0                 M7       ``gpu_clk``
south  3.1 to 10.2         M5, M7   ``scan_clk``, ``test_mode``, ``rst_n``, ``scan_en``
south  11.5 to 27.6        M5, M7   ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
                                    ``scan_out[7]``
south  206.0 to 253.4      M5, M7   ``scan_in[8]``, ``scan_out[8]`` and so on to
                                    ``scan_out[15]``
west   2.6 to 125.4        M4, M6   ``in_data[0:255]``, ``in_valid``, ``in_ready``, ``in_cfg``,
                                    ``in_last``, ``in_data[256:511]``, 0.24 um apart
east   2.6 to 125.4        M4, M6   ``out_data[0:383]``, ``out_valid``, ``out_ready``,
                                    ``out_last``, ``out_draw[0:9]``, ``out_state[0:15]``,
                                    ``out_data[384:767]``, 0.15 um apart
=====  ==================  =======  ==========================================================

Power
-----

The block has one supply, VDD, and its ground, VSS. Each has 15 pins, vertical
M9 straps 1.6 um wide over the full core height (125.84 um), in pairs with VSS 2.6 um west of VDD.
One pair stands over every macro column and more fill the gaps, so no two pairs are more than
50 um apart. Inside, an M8 mesh, M5 straps, straps over the SRAMs' M4 power pins and the M1 and
M2 rails carry the supply down. Signals use M2 to M7 only, so M8 and M9 belong to the grid.

The static IR-drop limit of 2.5% applies to the block from its M9 pins inwards, with an ideal
supply on every one of the 15 shapes of each net, so the GPU's grid must feed all of them. The
block's own drop is in the port table (run r22). The GPU's drop down to our pins comes on top of
it, so the GPU's own share plus the block's figure must stay within the GPU's total limit. If that
total is also 2.5%, the GPU's grid has only the difference left, which the port table gives. The
block's figure rests on an assumed 1.5 mW in each of the 25 SRAMs,
because the kit's memory views give no usable power.

Reset
-----

``rst_n`` is active low. It may fall at any time, and must stay low for at least 4 rising edges
of a running ``gpu_clk``. The block synchronizes the release itself, so the GPU can raise
``rst_n`` at any time too. ``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` does and stay
low through the reset. ``out_data``, ``out_draw``, ``out_state`` and ``out_last`` are not reset and
mean nothing while ``out_valid`` is low. After the release the block clears its draw-state table,
and ``in_ready`` is high from exactly the 261st rising edge after the release. :doc:`interface` gives what happens
to a beat or a warp on offer when ``rst_n`` falls. In short, everything inside is lost, and a beat
that had not moved can be offered again after the reset.

In test mode (``test_mode`` high) the synchronizer is bypassed and ``rst_n`` acts on the logic
reset directly, timed against ``scan_clk``. ``rst_n`` must be held high during scan shift.

Scan
----

Every flop but the two of the reset synchronizer is a scan flop, 21,206 in all, on 16 chains from
``scan_in[i]`` to ``scan_out[i]``. Shift runs with ``test_mode`` and ``scan_en`` high on
``scan_clk`` at up to 100 MHz. The tester drives ``scan_in`` and samples ``scan_out`` half a
period from the edge, as the shift constraints assume. ``scan_en`` also forces every clock gate
open, so the gated registers shift too.

The chains were stitched by location after placement. Each takes a vertical strip of the block,
chain 0 at the west, and snakes up and down through it so that it starts and ends near the south
edge. The exact order of each chain is in the netlist, where every flop's SI pin is driven from the
QN pin of the one before it.

ASAP7's scan flops have only a QN output, so the scan data is inverted at every flop, and the
layout puts inverters on some links between flops. Synthesis keeps every register in its RTL
polarity, so the bit a flop holds is the value of its register in the RTL, and the tester must
count the inversions along each chain. ``make scan-shift`` traces every chain of the final
netlist and writes its length and its polarity at ``scan_out`` to ``build/sim/scan/chains.txt``.
For the layout of release 1.3 (run r22) they are:

=====  ======  ==========================
chain  flops   at ``scan_out``
=====  ======  ==========================
0      1,325   the pattern inverted
1      1,325   the pattern inverted
2      1,326   the pattern as shifted in
3      1,325   the pattern inverted
4      1,325   the pattern as shifted in
5      1,326   the pattern inverted
6      1,325   the pattern inverted
7      1,326   the pattern inverted
8      1,325   the pattern as shifted in
9      1,325   the pattern as shifted in
10     1,326   the pattern inverted
11     1,325   the pattern as shifted in
12     1,325   the pattern inverted
13     1,326   the pattern as shifted in
14     1,325   the pattern inverted
15     1,326   the pattern as shifted in
=====  ======  ==========================

Quads and draws
---------------

The HSR unit must send quads whose covered pixels all belong to one draw. A quad that breaks the
rule goes out whole under the draw of its lowest covered pixel, with that draw's state and the
triangle IDs of all four pixels as received. The draw IDs of its other pixels are dropped. From
release 1.2 the block sets bit 94 in the slot of such a quad and never merges it into a coarse
slot, so dispatch can send it down its per-pixel path (see :doc:`interface`). Release 1.1 flags
nothing.

At most 1,023 draws may be live, counted from ``draw_base``. A quad of draw ``draw_base - 1`` is
outside the window and is dropped without a sign.

Memories
--------

The block holds 25 SRAM macros of the kit: 24 ``fakeregfile_64x64`` (16 for the quad records, 8
for the sort descriptors) and one ``fakeram_256x64`` for the draw-state table. The kit gives them
typical views only, interpolated to other corners, and no layout. We derate their arcs more than
the cells (late 1.18, early 0.90), and every figure that rests on them is an estimate: the
internal timing of the block, its power and its IR drop. The port timing does not pass through a
macro. In the GDS the 25 macro instances are empty cells, and the sign-off's layout checks took
them as their LEF pins.

Figures by corner
-----------------

The tables hold every figure of this page that depends on the corner, all from the layout of
release 1.3 (commit 51c9f97, run r22, final DEF 4a6baf9c). The port groups come from the flat
sessions of ``make check-models`` on that layout (OpenSTA, the functional constraints, the final
SPEF), the latency from the hand-off SDCs' sessions of ``make handoff``, and the rest from run
r22's sign-off. Slacks are in ps, with the derates and the
constraints of the functional mode.

Clock table. The latency is the mean clock arrival at the block's registers. The mismatch rows
give how far a neighbour's registers may be clocked from that latency before the neighbour's
budget shrinks, and the check that sets each limit.

=============================================  =====  =====  =====  ================================
figure (ps)                                    SS     TT     FF     set by
=============================================  =====  =====  =====  ================================
``gpu_clk`` latency                            297.0  231.9  197.6
largest offset of a port register from it      14.3   11.0   9.3    sign-off limit 35.7
HSR unit clocked late, at most                 39.7   120.9  83.6   ``in_*`` setup at SS,
                                                                    ``in_ready`` hold at TT and FF
HSR unit clocked early, at most                115.7  27.4   11.1   ``in_ready`` setup at SS,
                                                                    ``in_*`` hold at TT and FF
dispatch clocked late, at most                 19.3   65.7   44.4   ``out_ready`` setup at SS,
                                                                    ``out_*`` hold at TT and FF
dispatch clocked early, at most                48.0   42.6   32.9   ``out_*`` setup at SS,
                                                                    ``out_ready`` hold at TT and FF
=============================================  =====  =====  =====  ================================

Port table. Each row gives the worst slack of its group of paths.

=============================================  ========  ========  ========  =====================
paths                                          SS        TT        FF        budget outside
=============================================  ========  ========  ========  =====================
``in_*`` to the input flops, setup             39.7      162.5     224.4     290 ps
``in_*`` to the input flops, hold              55.5      27.4      11.1      0 ps
``in_ready`` from its flop, setup              115.7     213.9     265.2     290 ps
``in_ready`` from its flop, hold               183.8     120.9     83.6      0 ps
``out_ready`` to the output register, setup    19.3      112.2     156.2     360 ps
``out_ready`` to the output register, hold     59.7      42.6      32.9      0 ps
``out_*`` from the output register, setup      48.0      129.3     173.0     360 ps
``out_*`` from the output register, hold       100.8     65.7      44.4      0 ps
``rst_n`` to ``out_valid`` and ``in_ready``    46.3      127.4     170.7
``rst_n`` recovery at the synchronizer         629.6     659.2     674.6
scan shift, every path, setup                  4,562.3   4,702.3   4,778.5   5 ns
scan shift, every path, hold                   20.2      12.4      6.4       0 ns
power on the workload (mW, estimate)           257.4                         with the SRAMs
static IR drop, VDD / VSS (estimate)           1.23% /                       limit 2.5%. Own
                                               1.12%                         script at the clock
                                                                             tree stage 1.48% /
                                                                             1.74%
left of 2.5% for the GPU's grid, VDD / VSS     1.27% /
                                               1.38%
=============================================  ========  ========  ========  =====================

The reserved inputs ``in_data[124+128j]`` to ``in_data[127+128j]`` drive nothing. The hand-off SDC check prints a port
setup slack for them, which is the timer's port property only, since ``report_checks`` finds no
path from them.

Sign-off
--------

Release 1.0 is signed off: run r11, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of commit a04f990, ended in SIGNOFF PASS, and its views are those of that commit (see the README).
Release 1.1 is signed off by run r13, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 210057f, which ended in SIGNOFF PASS; the README gives the release run.

Release 1.2 is signed off by run r18, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit d66a716, and run r19, ``signoff run --release`` on CI's build of commit cc40845, the
release commit, both ended in SIGNOFF PASS.

Release 1.3, whose layout the figures above describe, is signed off by run r22, ``make signoff
SIGNOFF_ARGS=--record`` on commit 51c9f97, which ended in SIGNOFF PASS on the workload that ends
with tiles whose sorted groups start three to eight new draws. ``make handoff`` builds the views of
this layout, and they pass ``check-abstract``, ``check-models`` and ``check-handoff-sdc`` at both
operating points. Outline, pins, pin order and macros are those of
release 1.1, since the floorplan scripts did not change.
