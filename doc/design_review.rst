Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. A second reading later added S1 to S3, the closing runs added C1
to C4, the review of release 1.0 added F1 to F7, and the area work of release 1.1 added C5 to
C10. The review of release 1.1 added G1 to G6, and the review of the mixed-quad change of release
1.2 added E1 to E5, the work that laid release 1.2 out again from its RTL added H1 to H3, and
later work on releases 1.2 and 1.3 added H4 to H8.
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named by their plusargs (see
:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One key buffer shared by consecutive tiles. Tile 1 writes keys 0 to 3 at about cycle 66,
       before pass 1 of tile 0 reads them at about cycle 68.
     - serious
     - Two key-buffer slots, one for each record slot.
     - ``test=back_to_back``: back-to-back tiles after reset with distinct keys in quads 0 to 31,
       and a tile with three-way pass-1 conflicts followed by another. RTL assertion that no key of
       a busy slot is written.
   * - R2
     - Two record slots cannot hold three tiles. At 64 cycles a tile, tile 2 writes slot 0 at
       about cycle 130 while gather 0 still reads it.
     - serious
     - The writer starts a tile only in a slot whose lower half (quads 0 to 127) the gather has
       released, and writes the upper half only once the whole slot is released. Throughput is
       about 90 cycles a tile at eight lanes without conflicts.
     - ``test=workload`` prints ``FIGURE tile_cycles`` against the limit of 106.
       ``test=conflicts`` prints its own figure. RTL assertions that no record goes into a half
       that is not released and that no half is released while it is being written.
   * - R3
     - Pass 2 of the next tile overwrites descriptor half B during a long gather, for example when
       quad q has draw ``draw_base + (q mod 8)`` so that every gather group hits one bank.
     - serious
     - Pass 2 of tile N+1 starts only after gather N's last descriptor read. Worst case three
       phases of 256 cycles.
     - ``test=one_bank``: the one-bank tile followed by plain tiles, and long stretches of
       ``out_ready`` low. RTL assertion that pass 2 never writes half B before the gather's last
       read.
   * - R4
     - Loading draws 9 and 10 while draw 8 is live rewrites word 2, and a read-modify-write per
       entry loses draw 9.
     - serious
     - Configuration packets write whole aligned table words.
     - ``test=table``: a packet that loads draws 8 to 11 with draw 8 unchanged, then a tile using
       draws 8 to 11.
   * - R5
     - A registered ``out_ready`` loses or duplicates a warp when ready drops for one cycle.
     - serious
     - The output register's enable comes from ``out_ready`` within the cycle, through the
       clock-gate enables of a compact east strip. A skid register carries the registered ready
       upstream.
     - ``test=ready_random``: ``out_ready`` random every cycle with one-cycle pulses, and a
       scoreboard for loss and duplicates. The ``out_ready`` path read in placed timing at SS.
   * - R6
     - A coarse slot cannot carry the coverage of a partly covered quad, and the triangle that
       stands for a quad was undefined.
     - serious
     - Only fully covered quads of a coarse draw merge. Coverage bit j marks merged quad j, and
       triangle field j holds its pixel 0's triangle. Partly covered quads become fine slots.
     - ``test=coarse``: a coarse draw with partly covered edge quads and mixed triangles.
   * - R7
     - An idle unit's clock gate closes at the first reset edge, so its registers keep random
       values. A beat offered just before the first reset edge is accepted and lost.
     - serious
     - Clock-gate enables are forced on during reset. ``in_ready`` and ``out_valid`` are gated by
       the synchronizer output, which falls at once. The minimum reset length (4 cycles) covers
       synchronizer, latch and reset edges.
     - ``test=reset``: reset at minimum length in mid-tile and in mid-sort, and a beat in the
       first cycle after reset. Gate-level simulation from random starts.
   * - R8
     - A tile of the wrong length had no defined outcome. A reset in mid-tile gives a 43-beat
       tile, whose histogram sums to 172 while pass 1 reads 256 keys.
     - serious
     - A tile ends at ``in_last`` or its 64th beat. A short tile is padded with empty quads. A
       configuration beat inside a tile ends the tile first.
     - ``test=tile_length``: a reset at every beat position with the source going on, 63- and
       65-beat tiles, and a configuration beat in mid-tile.
   * - R9
     - An empty tile's only warp waited for a whole gather, 4 cycles under the latency limit.
     - minor
     - Empty quads take the reserved key 1023 and sort last, and the gather stops after the
       covered quads.
     - ``test=workload`` has empty and nearly empty tiles inside ``FIGURE first_warp_cycles``.
   * - R10
     - Clock insertion from the southwest root: a 40 um repeater spacing and a three-level leaf
       give about 500 ps against 380, and west clusters that branch at the root spread 55 ps of
       skew under the derates.
     - serious
     - A trunk to a central point, then a balanced tree on M6 and M7 to every cluster, with
       large repeaters and a shallow leaf.
     - The trunk placed on the floorplan with latency and skew read at SS before the leaf trees,
       then the project's skew, insertion and trunk-layer scripts after the clock tree.
   * - R11
     - An 8 um channel between facing macros leaves 4 um rows, too short for taps.
     - serious
     - Channels carry hard placement blockages and serve only for routing. Bank registers sit at
       the channel's mouth.
     - ``signoff run --early`` on the placed design, and the project's floorplan check that no
       cell lies in a channel.
   * - R12
     - The IR-drop limit was computed at the typical corner (17.5 mV) instead of SS (15.75 mV).
     - minor
     - The IR check runs at SS. M9 straps stand at most about 50 um apart, one across every SRAM.
     - The sign-off IR check at SS with the block's M9 pins as sources.
   * - S1
     - A quad whose pixels belong to two draws (an object edge inside a quad) goes out entirely
       under the draw of its lowest covered pixel, so the other pixels get the wrong state.
     - serious
     - Release 1.2 flags such a quad. Its fine slot carries bit 94 and it never merges into a
       coarse slot (E1), so dispatch can send it down its per-pixel path. What stays open is that
       its pixels of the other draw still go out under the quad's draw, with that draw's state.
       The rule that a quad's covered pixels share one draw remains part of the HSR interface (see
       :doc:`interface` and :doc:`integration`). Splitting mixed quads would need up to four sort
       items a quad and a larger sorter, which is an architecture change that needs its own
       review.
     - ``test=window`` sends quads with several draws and checks the defined outcome, flag
       included. ``test=coarse`` checks the flag for every pair of covered pixels in a fine and a
       coarse draw.
   * - S2
     - With dispatch stalled after gather N, pass 2 and gather of tile N+1 go ahead, and the
       compactor reads draw 5 for tile N+1 before the configuration write queued behind tile N has
       been applied, so N+1 leaves with stale state.
     - serious
     - Each queued write is tagged with the number of tiles ahead of it. The compactor issues no
       table read for a tile while a write ahead of that tile is still queued.
     - ``test=table``: tile N, a packet changing draw 5 to coarse, tile N+1 using draw 5, with
       ``out_ready`` held low from the end of tile N's input until tile N+1 is inside.
   * - S3
     - Port budgets measured from the ``gpu_clk`` pin leave 714 - 20 - 360 - 380 < 0 ps for an
       output, and inputs with a minimum delay of 0 fail hold by up to the insertion delay.
     - serious
     - Port delays count from the mean clock arrival at the port registers at each corner, as
       the constraints state, and the GPU clocks its neighbours in step with that arrival. The
       arrival is published with the timing model.
     - The sign-off timing and clocks checks, which read port budgets from the mean arrival and
       hold port registers near it.
   * - C1
     - Placement ended at -92.4 ps at SS on ``rst_n`` through seven buffers, the synchronizer's
       clear, the reset bypass and an AND gate to ``out_valid`` (446 ps against 354), because the
       placement stage's last slew repair buffered the reset net after its timing repair.
     - minor
     - Timing is repaired once more after that slew repair. The specification states why the
       assertion from ``rst_n`` to ``out_valid`` is bounded to one period less the output delay.
     - Runs f01 and f02 (+13.0 ps after placement), the CI slack gate of the placement stage, and
       the sign-off's recovery and setup items on ``rst_n``.
   * - C2
     - The clock tree met its slew limit by under a picosecond and insertion by 5 ps. Registers
       moved up to 10 um in legalizing after the tree, routed gate nets read about 5 ps slower
       than the tree stage's estimate, and the root mux was an RVT cell.
     - serious
     - Registers and clock cells are fixed in place once the tree is sized, sizing aims at
       37 ps, and the root mux is SLVT.
     - Runs f01, c05 and f02 (355.4 ps insertion, 50.5 ps skew, 40.1 and 41.0 ps slew), and
       ``make check-clock`` on every routed layout.
   * - C3
     - The sign-off's constraint audit takes about 55 minutes a mode and timed out at 60 minutes
       with CI sharing the machine (r09).
     - minor
     - None in the constraints. The audit searches from each of the 535 input bits twice at about
       1.5 s each, in both modes alike, so its length follows the frozen port count and graph.
       The configuration allows it about 100 minutes, and whole runs are made alone.
     - Run a01 (search times by port) in the run record "r10: closing the block", and the whole
       runs r10 and r11, in which both audits finished inside the run.
   * - C4
     - Four clock-gate SE pins at the end of the scan-enable tree read 84.6 ps against 80 after
       extraction (r10). Case analysis holds ``scan_en`` in both modes, so the timing sessions of
       the flow see no slew on that tree unless it is set free.
     - serious
     - The ECO stage sets ``scan_en`` free for its electrical count and slew repair, and repairs
       timing after any slew repair.
     - Run r10 (the miss), the sign-off's electrical check on the repaired layout, and r11.
   * - F1
     - The README called release 1.0 "the commit tagged v1.0", but a clone of the landed
       repository holds no tag.
     - minor
     - The README's release sections name each release commit by its hash (1.0: f220581, whose
       code is that of a04f990). A tag is only an addition.
     - The README's Release 1.0 and Release 1.1 sections.
   * - F2
     - The functional constraints said that ``rst_n`` reaches only the synchronizer's clear and
       preset pins, while it also reaches ``in_ready``, ``out_valid`` and the logic-reset flop.
     - minor
     - The comment gives the true reach and the reason for the one-period bound and for the hold
       false path on each path. The bound and the false path are unchanged and match the
       specification's reset sequence.
     - The sign-off's exceptions and constrained checks, and ``make reset-x``, in every whole run.
   * - F3
     - The ECO stage printed "misses left after 2 rounds" without counting after the last round,
       and a miss left over did not fail the stage.
     - minor
     - The loop counts the misses after every round, the last included, and fails the stage on
       any miss left.
     - Run e02 in the run record "g02 to g11: area and cell count of the routed block" (a 300 ps
       setup margin, the stage failed with "misses left after 2 rounds: setup 1"), and the CI
       slack gate of the ECO stage.
   * - F4
     - ``check-models`` scaled the models' output tables at the operating point that it then
       checked, so those comparisons were calibrated on themselves.
     - serious
     - A second point (20 fF on every output, 30 ps clock transition) that the scaling never
       reads. It showed the tables read 0.1 to 1.7 fF short, because the load axis also counts
       the port net's wire. The scaling now reads them at the constraints' load plus the pin's
       capacitance.
     - ``make check-models`` at both points within 2 ps, and ``check-models-test`` with a model
       whose load slope alone is wrong. Run v02.
   * - F5
     - The specification's data-flow table was malformed, and so were its cycle-budget table and a
       table of record c02.
     - minor
     - The tables are fixed, and ``make check-docs`` parses every document and fails on any
       warning.
     - ``make check-docs check-docs-test`` in CI.
   * - F6
     - The equivalence log excerpt in ``tools/`` predated the ECO stage in the proof chain.
     - minor
     - The excerpt is renewed from the 1.1 layout, with the ECO and final netlists in the chain.
     - ``make equiv`` in CI, five verdicts from placement to the final netlist.
   * - F7
     - The route and ECO stages repeated the detailed-route and violation-count block, and the
       final stage wrote its own abstract and SDC beside the hand-off's.
     - minor
     - One proc in ``flow/corners.tcl`` serves both stages, and only the hand-off writes the
       abstract and SDC.
     - The ECO database of the 1.1 flow was byte-identical before and after the proc, and the
       hand-off LEF was identical to the final stage's old one (run v02).
   * - C5
     - The shared tie trees of the constant macro pins read 155 ps of slew at SS in the sign-off,
       with a BUFx8 leaf for 16 pins, while the flow's timing gives a constant net no slew.
     - serious
     - A BUFx16f leaf for each 8 pins and a BUFx8 root, sized by hand below half the limit.
     - The sign-off's electrical check in run g11 (the miss) and in the whole 1.1 run.
   * - C6
     - The delay cells that the shift session puts on the scan inputs were resized back to
       buffers by the later setup repairs, which run in functional mode where those paths are
       untimed. scan_in[0] to [3] then missed hold by up to 27 ps in the sign-off.
     - serious
     - Every delay cell is kept from later repairs once hold repair has placed it.
     - The sign-off's slack check in run g11 (the miss) and in the whole 1.1 run.
   * - C7
     - The scan restitch moved the input of the first cell behind each chain's last flop to the
       new last flop. Where that cell, a buffer of the repairs, also drove functional loads, the
       loads moved with it: the step proof from the placed to the clock tree netlist found 37
       SRAM read-address pins that differ. The scan-shift check passed, because the chains were
       whole.
     - critical
     - Only the scan branch moves: the restitch stops at the first net that drives more than the
       scan path. The equivalence steps hold scan_en at 0 and take scan_out off, because the
       chains differ between the placed and clock tree netlists by design.
     - ``make equiv`` through the five netlists of the 1.1 layout, in CI and before the whole
       run.
   * - C8
     - The clock tree stage copies an H-tree end buffer when its region has more cluster buffers
       than one end may drive. The copy hangs on the level-2 net, which then carries a third
       BUFx24 over up to 130 um of trunk wire. One draw (run g12c) read 47.5 ps at the copy's input
       once routed, against the 45 ps clock slew limit, where the stage's estimate gave 22 ps.
       Neither the stage's sizing nor the ECO repairs a clock net, so the ECO stage stops.
     - serious
     - None yet. Sizing the level-2 buffer to BUFx24 left 46.3 ps, because the wire sets the slew.
       The 1.1 layouts each have one end copy: 35.7 ps at its input once routed in g11's draw,
       36.5 ps in g12's.
     - The ECO stage's electrical count fails the stage (g12c); the sign-off's electrical check
       reads every clock pin.
   * - C9
     - The clock tree stage sized a clock-gate copy of four registers down to ICGx1 on an estimate
       under 23 ps. Routed, its registers' clock pins read 45.7 ps against 45 (run g12f).
     - serious
     - The gates' sizing ladder starts at ICGx2.
     - The ECO stage's electrical count (the miss in g12f, none in g12); the sign-off's electrical
       check in the whole 1.1 run.
   * - C10
     - With the xp cells, the ECO's slew repair buffered a net on estimates, and the new buffer's
       input, behind an AOI221xp5, read 82.4 ps once extracted (run g12f). The route stage's setup
       also read 6 ps worse once extracted, and ended at +2.9 ps.
     - serious
     - The ECO repairs slew with a tenth in hand and counts setup under 5 ps as a miss; the route
       stage repairs setup to 10 ps on its estimates.
     - The ECO stage in g12 (one round, no miss left, +12.7 ps); the sign-off's electrical and
       slack checks in the whole 1.1 run.
   * - G1
     - The README's section on release 1.1 called the release "the commit that carries this
       section", which four commits do.
     - minor
     - The README names cf185bf as the release commit and says what 5478964 changed after it.
     - The README's Release 1.1 section.
   * - G2
     - The hand-off SDCs sourced the sign-off command's own procedure file by its installed path,
       which a chip's flow does not have.
     - minor
     - The hand-off SDCs are plain SDC, one for each mode and corner
       (``busselton_vbs_{func,shift}_{SS,TT,FF}.sdc``), written by ``scripts/handoff_sdc.tcl``.
     - ``make check-handoff-sdc`` reads each copy in a plain timing session and compares the slack
       of every port with that under the project's SDC (16,200 rows, within 0.001 ps).
       ``make check-handoff-sdc-test`` must reject two spoiled copies.
   * - G3
     - The Makefile grepped the synthesis log for a message code of the synthesis tool, outside
       ``tools/``.
     - minor
     - The line is a macro of ``tools/tools.mk``.
     - Every synthesis run, which prints its summary through the macro.
   * - G4
     - Dead and repeated code in the layout scripts.
     - minor
     - Removed, or shared in ``flow/scan_procs.tcl``.
     - The final DEF of the 1.1 flow, which stays byte-identical to that of run r13.
   * - G5
     - The bound on start utilization of the floorplan check had no spoiled input in CI.
     - minor
     - A floorplan 5,000 flops fuller (64.1% start utilization) is added as a spoiled input, and the
       check must fail on it. The netlist of run r18 starts at 56.8%, where 5,000 flops reached
       only 62.5% and the check passed the copy, so the copy now holds 7,000 flops (64.8%).
     - ``make check-floorplan-test``.
   * - G6
     - ``make picture-small`` needed ImageMagick.
     - minor
     - The picture is scaled with KLayout's Python module and NumPy.
     - ``make picture-small``.
   * - E1
     - A flag on a coarse slot gives dispatch nothing to re-shade, because a coarse slot keeps only
       the triangle of pixel 0 of each merged quad.
     - serious
     - A mixed quad never merges. In a coarse draw it leaves as a fine slot with its four triangle
       IDs and bit 94 set, as a partly covered quad does. Only quads that are fully covered and not
       mixed merge.
     - ``test=coarse``: E1's quad alone in its block, beside three plain full quads, and two mixed
       quads in one coarse block, against the model. ``test=ready_random`` (mixed quads in
       back-to-back tiles with ``out_ready`` random) and ``test=reset`` (a reset with mixed quads in
       flight).
   * - E2
     - Putting the flag into the compactor's 102-bit lane word would widen it and rename about 2,150
       registers of the routed block.
     - serious
     - No existing vector changes width or bit order. The flags travel in vectors of their own,
       ``LANES`` bits wide. The ECO stops unless the registers that differ are exactly those in
       ``eco/registers.expected``. Release 1.2 is now laid out from the RTL, so the register
       check belongs to the ECO of ``eco/``, which runs at 5f3d7bc.
     - ``make eco-registers-test`` at 5f3d7bc shows the stop on a patch that widens the lane word. The figures
       cells_removed and cells_moved of the sign-off's frozen check, in the run record of the
       mixed-quad ECO.
   * - E3
     - The new registers land on the few scan chains near the gather and the compactor, so the 16
       chains no longer differ by at most one flop.
     - serious
     - Each new register goes on its nearest chain, and registers move between neighbouring strips
       until the 16 chains differ by at most one. For the structure check, the ECO's sign-off
       configuration lists the reserved inputs ``in_data[124+128j]``, which nothing reads any
       more, with the interface's reason (reserved and ignored). The layout of release 1.2
       stitches all its chains afresh, and its configuration lists the same inputs, and since
       the stored record keeps 0 in bits 127:125 (run b06), bits 125 to 127 of each quad too.
     - ``make check-final`` and ``make scan-shift`` on the release 1.2 layout (chains of 1,385 and
       1,386 flops), and the sign-off's structure and crossings checks.
   * - E4
     - The repair loop of the ECO stage kept margins below the targets of the mixed-quad ECO
       (+10 ps setup, +5 ps hold).
     - minor
     - The ECO stage repairs hold to 5 ps and setup to 16 ps, 6 ps above the target because
       extraction read up to 6 ps worse than the estimates on the 1.1 layout. ``scan_en`` is set
       free for the slew repair, and the stage fails on any miss left. This is the ECO of
       ``eco/``, which runs at 5f3d7bc; the layout of release 1.2 closes with the flow's own
       stages.
     - The slack and electrical checks of the ECO's sign-off configuration at 5f3d7bc, and the
       stage's own count of misses.
   * - E5
     - The change's register list left out the capture registers of read-data bit 60 of the
       high-half record macros, which release 1.1 had removed with their load, and its size estimate
       left out the writer's cone.
     - minor
     - The capture registers are listed in ``eco/registers.expected`` and are placed by their
       macros. The size comes from a trial extraction of the cones, with a cap of 2,500 cells.
     - The trial's cell count, and the cells_added figure of the sign-off's frozen check in the run
       record of the mixed-quad ECO.
   * - H1
     - A tile in which every aligned group of eight quads is a draw of its own (32 draws) gave its
       first warp 141 cycles after its last beat and a tile every 113 cycles at eight lanes. The
       compactor read a new draw's entry only when its segment reached the group register, and
       took groups two or three cycles apart, so the gather's last descriptor read came late and
       held the next tile's second pass.
     - serious
     - The compactor reads the draw starts one a cycle ahead of its segments, from its group
       register, the gather's offered group and the complete group behind it, into an
       eight-entry queue. ``read_tile`` counts a tile once its starts are all read, so
       ``table_hold`` keeps the ordering rule.
     - The workload holds 8 fine and 8 coarse tiles of 32 draws, whose figures the goals read
       (112 and 94 cycles in run r16, from 141 and 107; 124 and 100 in run r18, with the tiles of
       H6). Run b02 at four, six and eight lanes.
   * - H2
     - At six lanes, groups straddle the eight-quad draws, and a group of two draws took two
       cycles at the group register, so tiles of 32 draws ran at 129 cycles against 108 for one
       draw.
     - minor
     - A group whose head segment goes on with its draw sends it and the next segment in one
       cycle, fine or coarse: the head segment closes its draw's warp and the second segment
       starts the next. The head segment goes first only when its slots overflow the warp, or
       when it makes slots and the second segment's slots outnumber those already in the warp.
       With a fifth of the quads partly covered and fine and coarse draws mixed, about one pair
       in ten still takes two cycles. On the RTL of run b06, tiles of 16 and 32 draws on aligned
       groups run at 106.9 to 107.2 cycles at six lanes and the mixed tiles at 109.6, against
       98.0 for one draw; at seven lanes 98.0 and 102.4 against 89.8.
     - Runs b02, b03 and b06.
   * - H3
     - ``check-cells`` judged the SLVT share, the scan flops, the macros and the placed-cell target
       under one exit status, and the listed miss of the target hid the other three. A netlist of
       50% SLVT passed as open.
     - serious
     - The placed-cell target is ``check-placed`` under the key ``placed_cells``, and
       ``check-cells`` has no key.
     - ``make check-cells-test`` runs ``own-check`` on the spoiled netlist, which must fail on its
       SLVT share while ``placed_cells`` is listed. The README gives the SLVT share of each
       release (run b01 and the sign-off run of release 1.2).
   * - H4
     - Release 1.2 missed the power goal that release 1.1 set (260.54 mW against 258.9, run r15).
       The setup repairs leave SLVT cells on paths that later repairs gave slack: 15.8% of the
       cells of the new layout were SLVT, most with over 45 ps in hand.
     - minor
     - The ECO stage moves cells off the clock tree one Vt flavour slower where their paths keep
       over 45 ps and their output slew stays low, and takes steps back on paths that end under
       15 ps of setup or under their hold slack. Cell area is not changed by it and stays listed.
     - Run r16: power and slack of the routed block before and after, and the whole sign-off.
   * - H5
     - The pairing reads the trailing block's rank of a pair's second segment on a chain that
       counts from the head segment's lane count, and then takes that count off. The placed block
       misses setup by 29.2 ps on that path.
     - minor
     - Left as it is. A chain of its own for the rank met placement at +13.7 ps, but its layout
       missed the power goal through more clock-gate copies, and was taken back. The layout of
       runs r21 and r22 meets setup at the place and clock tree stages (+5.3 and +9.4 ps), where
       that of run r18 had ended at -39.0 and -4.1 ps on other paths.
     - Runs r16, n08, r18 and r22.
   * - H6
     - Tiles whose groups of eight quads, in sorted order, start two new draws (two draws a group,
       or the draw before and two new ones) ran at 118 and 128 cycles alternately, and the first
       warp of the second such tile left 155 to 157 cycles after its last beat, against limits
       of 106 and 128.
     - serious
     - Such a group makes two warps, which leave one a cycle, so the compactor takes two cycles a
       group. The cycles lost around that are gone: the stored record holds the quad's draw and
       record reads skip the register beside the macros, so a replayed wave costs a cycle less;
       a group is taken in the cycle that reads its last draw start; pass 2 and the hand-off to
       the gather start a cycle earlier and the gather takes descriptors from the macros; and a
       tile starts in a slot whose lower half the gather has read. The fewer flops and registers
       that load only with data keep the cell area (15,530 um2) and power (256.67 mW) within
       their goals.
     - The workload holds 32 such tiles, fine and coarse (100 and 124 cycles in run r18, from 116
       and 157). Runs b05, b06 and r18.
   * - H7
     - Full tiles whose sorted groups start three to eight new draws ran slower than tiles of more
       warps. With eight new draws in groups 0, 8, 16 and 24 (60 warps a tile), the first warp of
       the second tile after an idle block left 154 cycles after its last beat, and tiles came
       115 cycles apart, where tiles of two new draws a group (63 warps) met both limits.
     - serious
     - The offered group is taken once its first start is read, and its other starts are read
       from the compactor's group register while its segments leave. During a hold the gather
       issues waves only when the compactor expects to take the offered group within two cycles
       (``take_soon``), so they land as it leaves. The gather's descriptor queue holds 16 groups,
       so pass 2 of the next tile starts eight groups earlier. The interface promises the limits
       for full tiles without bank conflicts that make at most 63 warps.
     - The workload ends with 20 such tiles, whose first warps gave 154 cycles before and 110
       after. Run b07 sweeps tiles of 10 to 60 warps (at most 97.0 and 124) and gives the tile
       rates at four to eight lanes; run r22 signs the layout off.
   * - H8
     - The sign-off of the layout of that RTL (run r21) failed its electrical check. The place
       stage's setup repair had taken out the input buffer of ``out_ready``, so the port met
       logic directly, and a net of 176 um read 80.5 ps at its far end against the limit of 80,
       after the leakage recovery had made its driver slower. The recovery judged a cell by the
       slew at its own output, and the flow read 78.9 ps there.
     - serious
     - The ECO stage counts an input port whose net reaches a cell other than a buffer as a miss,
       moves the other loads behind a buffer that the port already drives or a new one, and then
       repairs setup up to 15 ps. It counts a data pin as a slew miss from 78 ps on, and the
       recovery judges a cell by the slowest slew on its output net, far loads included.
     - Run r22: the ECO stage found ``out_ready`` bare and moved its OA21 behind the port's hold
       buffer; electrical 13 of 13 in the sign-off.
