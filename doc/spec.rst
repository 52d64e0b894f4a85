Busselton-VBS specification
===========================

Busselton-VBS sorts the quads of one 32x32-pixel tile by draw, so that shader dispatch gets warps
in which every quad belongs to one draw. The HSR unit streams a tile in as 256 quads, four per
cycle. We store the quad records, sort a small descriptor for each quad with a two-pass LSD radix
sort, gather the records back in sorted order, and pack them eight to a warp. The block runs on
one clock, ``gpu_clk`` at 1.4 GHz (714 ps), is built on ASAP7, and is hardened once as a flat
block that the GPU places four times, once for each shader cluster.

What is seen at the ports is in :doc:`interface`. The sorting core is described in
:doc:`sorting`, the output side with clocks and reset in :doc:`output`, and the tests in
:doc:`verification`. Integration rules for the GPU are in :doc:`integration`.

Data flow
---------

==========================  ==================================================================
unit                        job
==========================  ==================================================================
tile writer ``u_writer``    registers the input at the west edge, decodes configuration beats,
                            forms each quad's draw and rank key, counts both radix digits into a
                            histogram, writes four records a cycle into the record storage and
                            sends the keys to the sorter
radix sorter ``u_sorter``   two passes over 5-bit digits (32 buckets), eight items a cycle,
                            writing descriptors through a scatter crossbar into the descriptor
                            banks, with a stall on bank conflicts
gather ``u_gather``         reads the sorted descriptors eight a cycle, fetches the 128-bit records
                            from their banks and returns them in sorted order
compactor ``u_compactor``   drops empty quads, merges coarse blocks, packs slots into warps of one
                            draw, reads the draw-state table once per draw
fence ``u_fence``           orders draw-state writes against tiles, clears the table after reset,
                            holds the output register at the east edge
clocks ``u_clocks``         root clock mux, reset synchronizer and test bypass
==========================  ==================================================================

The key of a quad is its draw's submission rank, ``(draw - draw_base) mod 1024``, so ascending key
order is submission order. The LSD sort is stable, so quads of one draw leave in quad order. Draws
that blend therefore need no special handling: every draw, blending or not, leaves in submission
order, and the fence makes sure that each tile sees exactly the draw state that was written ahead
of it in the stream.

The sort
~~~~~~~~

A tile passes three read phases of 256/lanes cycles each: pass 1, pass 2 and the gather. Pass 1
reads the keys from a key buffer in flops, so the gather of tile N can overlap pass 1 of tile N+1.
Pass 2 of tile N+1 waits for the last descriptor read of gather N, because both use half B of the
descriptor banks and the same read ports.

A descriptor position p (0 to 255) lives in bank ``p[2:0]``, so eight consecutive positions always
fall in eight different banks. Two lanes collide only when their destinations in one cycle share
the low three bits. The later lanes are then written in the next cycle and the read side stalls.
The same rule serializes gather lanes whose records share a bank (quad index bits 2:0).

Cycle budget
~~~~~~~~~~~~

A record slot is busy from its tile's first beat to its last gather read. Two slots alternate.

=====================================  =========  ==========================================
step                                   cycles     note
=====================================  =========  ==========================================
input of 64 beats                      64
histogram to prefix offsets            3
pass 1, 32 reads and drain             38         drain is the scatter's read-to-write depth
pass 2, 32 reads and drain             38         pass 2 waits for pass 1's last write
gather, 32 groups                      36
slot busy, total                       about 181
sustained rate, two slots              about 90   a tile, at 8 lanes without conflicts
=====================================  =========  ==========================================

With every lane of every phase in one bank, a tile takes three phases of 256 cycles. The
first-warp latency, from the tile's last input beat to its first warp, is budgeted without
conflicts at eight lanes.

=========================================  ======
step                                       cycles
=========================================  ======
histogram to prefix offsets                3
pass 1, 32 reads and drain                 38
pass 2, 32 reads and drain                 38
first gather group to the output register  10
total, against the limit of 128            89
=========================================  ======

The measured figures are ``bench_tile_cycles`` (limit 106) and ``bench_first_warp_cycles``
(limit 128), from the testbench's workload run. Their values are in the README.

Sizing
~~~~~~

``SORT_LANES`` (4 to 8) sets the lanes of the sorter and the gather. A tile takes about 768/lanes
cycles of sorting, 96 at eight lanes. The plan expected about 60,000 synthesized cells and 80,000
placed instances at eight lanes. The first synthesis gave 71,203 cells (22,091 flops, 908 clock
gates) and placement 112,734 instances, taps and repair buffers included. Fewer lanes would
shrink the sorter and gather, but the first-warp latency then misses its limit, so we keep eight
lanes and take the larger size as the planned one. The extra cells are registers that the first
estimate left out: the two-slot key buffer (5,120 flops), the writer's input skid (1,028) and
the group registers of the gather and compactor.

The RTL gives these figures for full tiles sent back to back without bank conflicts, with
``out_ready`` high and 1, 16 or 32 draws a tile on aligned groups of eight fully covered quads,
fine or coarse (run b07). The tile rate is the mean time between the last warps of tiles 4 to 29.
On this input the sorted stream is the same whatever order the draws take in the tile, except for
the quad indices, so the order changes only when the gather releases the slot's lower half
(quads 0 to 127) to the next tile. The low end of each rate range is a tile whose sorted order
follows the quad order, and the high end one whose sorted order reads the upper half first, which
releases the lower half last. Every other order falls between them. The first-warp range is over
the six cases.

=====  ============================  ==========================================
lanes  tile rate, cycles             first warp after the last beat, cycles
=====  ============================  ==========================================
8      83.2 to 90.9                  109 to 112
7      89.8 to 98.5                  129 to 132
6      98.0 to 107.6                 153 to 157
5      116.0 to 121.3                189 to 194
4      140.0                         238 to 244
=====  ============================  ==========================================

With a fifth of the quads partly covered and fine and coarse draws mixed, run b07's tiles of 32
draws run at 83.2 to 90.9, 92.0 to 102.4, 99.0 to 109.6, 116.1 to 121.9 and 140.0 cycles at eight
to four lanes, from quad order to reversed order, with first warps at most 109, 129, 153, 189 and
238 cycles after the last beat. Tiles whose sorted groups of eight each start two new draws make
two warps a group, and warps leave one a cycle: at eight lanes they run at 90.4 cycles, with first
warps at most 110 cycles after the last beat (run b07, fine or coarse). Tiles in which some groups
start more new draws are held to the limits by the number of warps they make (see Throughput and
latency in :doc:`interface`).

Memories
--------

=====================  ===================  =====  ===============================================
storage                macro                count  organization
=====================  ===================  =====  ===============================================
``u_records``          fakeregfile_64x64    16     eight banks of a lo and a hi macro, 128-bit
                       (1R1W)                      records, word = {tile slot, quad index 7:3}
``u_descriptors``      fakeregfile_64x64    8      eight banks, one descriptor a word,
                       (1R1W)                      word = {half, position 7:3}
``u_draw_state``       fakeram_256x64       1      1,024 entries of 16 bits, four to a word
                       (1RW)
=====================  ===================  =====  ===============================================

Every macro sits behind a wrapper (``vbs_sram_1r1w_64x64``, ``vbs_sram_1rw_256x64``). Macro inputs
come from flops and read data goes into a flop beside the macro before any logic, so a read takes
two cycles. The draw-state table is cleared after reset with ``in_ready`` low, so no output ever
depends on an unwritten word.

The SRAM views of the kit are typical-only and interpolated, which is the kind of model that the
paper "Embedded Memory Characterization and Modeling", section 4 (Memory Compiler Generated Memory
Models), warns against for timing at other operating points. We therefore derate SRAM arcs more
than cells (below), and every figure that rests on an SRAM path is marked as an estimate.

Clocks, reset and test
----------------------

There is one functional clock domain. The root mux at the southwest corner selects ``gpu_clk`` in
functional mode (``test_mode`` 0) and ``scan_clk`` (100 MHz, asynchronous to ``gpu_clk``) in scan
shift mode (``test_mode`` and ``scan_en`` 1). There are no other clocks, so there is no crossing
between functional clocks. The only asynchronous input is ``rst_n``.

=======  =========  =======  =========  ===============================
mode     test_mode  scan_en  clock      use
=======  =========  =======  =========  ===============================
func     0          0        gpu_clk    normal operation, 714 ps
shift    1          1        scan_clk   scan shift, 10 ns
=======  =========  =======  =========  ===============================

Every flop is a scan flop on one of 16 chains of about equal length, stitched by placement,
except the two flops of the reset synchronizer. Flops have synchronous resets, because ASAP7's scan
flops have no asynchronous reset. Clock gates (ICG cells behind ``vbs_clock_gate``) gate the lane
registers on stalls and idle units, with their test enable tied to ``scan_en``.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` clears the two synchronizer flops asynchronously. Their output ``reset_sync_n`` gates
``in_ready`` and ``out_valid`` at once, so no port accepts a transfer while the logic behind it is
in reset. A plain flop registers the inverted synchronizer output as the logic reset, which every
unit samples synchronously. Every clock gate's enable is forced on while the logic reset is
asserted, so gated registers see the reset edges too.

The assertion reaches the ports without a clock edge. ``rst_n`` clears the synchronizer flops
asynchronously, and their output passes the test-mode bypass mux and the AND gate at the port,
while the release comes out of the second flop at an edge. The func constraints therefore bound
``rst_n`` as an asynchronous input to one ``gpu_clk`` period (714 ps, clock latency ignored, no
hold check), which leaves 714 - 360 = 354 ps to ``out_valid`` with its output delay. One period
is the bound because ``rst_n`` can fall at any time. Dispatch may sample ``out_valid`` either way
at the first edge after the fall, which can come arbitrarily soon, but its second edge comes at
least one period after the fall. That is also the edge at which the logic reset, loaded at the
first edge, clears the fence's own ``out_valid`` register. Within the bound, dispatch sees
``out_valid`` low from its second edge on. Without it, dispatch could take at that edge a warp
that the output register loaded at the first edge, while the block was already going into reset.
The same path to ``in_ready`` has 714 - 290 = 424 ps toward the HSR unit.

The minimum reset length is 4 cycles of ``gpu_clk``. The first edge after ``rst_n`` falls loads the
logic reset, the clock-gate latches open during the low phase that follows, and the second edge
resets every gated register. The other two cycles are margin for the asynchronous assertion, which
may come just after an edge. After ``rst_n`` rises, the synchronizer releases after two edges and
the logic reset one edge later. The fence then clears the 256 table words, one a cycle, before
``in_ready`` can rise. In test mode the synchronizer is bypassed, and ``rst_n`` is held high
during shift.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) for setup, and at SS and FF for hold, in both modes.

==========================  ========================================================================
item                        budget
==========================  ========================================================================
period                      714 ps, setup uncertainty 20 ps, hold uncertainty 8 ps
derates, cells              late 1.13 (5% OCV and 8% aging), early 0.95
derates, nets               late 1.05, early 0.95
derates, SRAM arcs          late 1.18, early 0.90 (typical-only view, OCV and aging)
transition                  80 ps on data pins, 45 ps on clock pins, capped in the derived libraries
input ports                 290 ps outside, so 404 ps inside after uncertainty, for at most one
                            gate before the input flop
output ports                360 ps outside, 334 ps inside. Outputs come straight from flops
out_ready                   arrives 360 ps late, leaving about 330 ps for the output register's
                            clock-gate enables, which is the only logic on that path
SRAM read                   218 ps typical clock-to-output, 257 ps derated, then into a flop
SRAM inputs                 from flops beside the macro, 50 ps setup and hold, room for hold buffers
clock                       insertion at most 380 ps, skew at most 60 ps at SS with the derates
threshold voltage           LVT and RVT freely, SLVT at most 28% of cells
==========================  ========================================================================

Port delays count from the mean clock arrival at the registers, not from the ``gpu_clk`` pin. The
constraints take that arrival from the clock tree at each corner (the sign-off's SDC procedure
``at_mean_arrival``). The neighbouring units must therefore be clocked in step with our port
registers, which :doc:`integration` states as a rule for the GPU's clock tree, together with the
arrival that our tree gives. Measured from the clock pin instead, an output would have only
714 - 20 - 360 - 380 = -46 ps, so the budget cannot be met that way by any design.

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized for 62% starting utilization: synthesized
cell area with scan flops and taps, plus macro area, over the core area. The first estimate was
9,000 um2 of cells and 6,320 um2 of macros (24 register files of 8.36 x 28 um and one table of
16.72 x 42 um), which gives 24,710 um2 of core, about 222 x 111 um.

The RTL is frozen, and the outline is fixed in the layout settings from the frozen synthesis:
13,334.9 um2 of cells with scan flops, 43.2 um2 of taps (1,481) and 6,320.2 um2 of macros. At 62%
that asks for 31,771 um2 of core, which rounds up to 466 rows of 0.27 um.

=====  ===========  ===========  ==========
       width (um)   height (um)  area (um2)
=====  ===========  ===========  ==========
core   253.80       125.82       31,933.1
die    255.96       127.98       32,757.8
=====  ===========  ===========  ==========

The core margin is 1.08 um (four rows) on every side, and the starting utilization is 61.7% with
the taps. After the freeze an RTL change needs a reason from a report, a review or a failing test,
and the outline is computed again only with such a change. The regions below scale with the core
width.

The data flow runs west to east along a central logic band.

==============  ====================================================================
region (x, um)  contents
==============  ====================================================================
0 to 25         input registers, writer, histogram, configuration decode, clock root
25 to 125       record storage, four lo/hi bank pairs in each row, gather hub between
125 to 175      descriptor storage, two pairs in each row, sorter and key buffer between
175 to 220      draw-state macro at the northeast, compactor, fence, output registers
==============  ====================================================================

The macros stand upright (8.36 x 28 um, pins on one long side) in two rows, flush with the north
and south core edges, so the rows beside them are not cut short. The two macros of a pair face
each other across an 8 um channel. Rows in such a channel would be too short for taps, so each
channel carries a hard placement blockage and serves only for routing. Bank registers and SRAM hold
buffers sit in the band at the channel's mouth, about 30 um of wire from the farthest pin.

Pins follow the data: the input stream on the west edge, the warp output on the east edge (M4 and
M6), scan and reset on the south edge (M5 and M7), and ``gpu_clk`` at the southwest corner. The
pin order is a committed file that the pin script reads.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The grid has M1 and M2 followpin rails, straps over the SRAMs' M4 power
pins, and a mesh on M8 and M9 with the block's supply pins on M9. M8 runs parallel to the rails,
so the rails are fed by via stacks only where M9 crosses. M9 straps therefore stand at most about
50 um apart, with one across every SRAM.

The static IR-drop limit is 2.5% of the supply at SS, 15.75 mV of 0.63 V, with 1.5 mW for each of
the 25 SRAMs (37.5 mW in all) and SS leakage. Intermediate straps are kept as sparse as that limit
allows, to leave M8 and M9 free. Because the block is placed four times as one level under the
GPU's own grid, the GPU's drop down to our M9 pins comes on top of ours, so the GPU must budget its
share separately (see :doc:`integration`).

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, but most macros and the output logic sit toward the
east. The trunk leaves the root on M7 and M6 and runs to a distribution point near the centre of
the core. From there a balanced tree on M6 and M7 (an H-tree or a fishbone with equal branch
lengths) reaches a cluster buffer beside each macro group and region, the west ones included, so
that every cluster shares the trunk up to the centre and the derates spread little skew. Trunk
repeaters are large buffers, SLVT where that buys insertion, spaced for the 45 ps slew cap. Below
a cluster buffer the leaf is shallow (one buffer level and the clock gates) on M1 to M5.

A first estimate with repeaters every 40 um and a three-level leaf gave about 500 ps of insertion,
well over the 380 ps cap, which is why the leaf is shallow and the repeaters large. At least 95%
of the trunk's wire must lie on M6 and M7, which the project's own script measures.

Levels and hierarchy
--------------------

The block is flat and is signed off as one level, so flat timing across a hierarchy does not
apply to it. The GPU places four copies. Their timing views, LEF and the port timing rules in
:doc:`integration` are what the GPU's own sign-off uses.
