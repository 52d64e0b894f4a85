Verification
============

Busselton-VBS is checked end to end by one self-checking testbench, ``busselton_vbs_tb``, against a
reference model written from the :doc:`interface` alone. The model computes the exact warp stream
for any input stream. A generator turns a set of hand-made and seeded random streams into case
files that hold both the input stream and the expected warps, and the bench drives each case into
the block, collects every warp and compares the two in order, field by field. Nothing in the bench
depends on how the block is built inside.

Reference model
---------------

The model (``model/vbs_model.py``) is plain Python 3 with no packages beyond the standard library.
It follows the interface page step by step: tiles end at ``in_last``, at the 64th beat or at a
configuration beat, short tiles are padded with empty quads, and a reset drops the tile in progress
and every tile still inside together with the draw-state table and ``draw_base``. For each tile it
finds the draw of every quad (its lowest covered pixel), forms the rank key, drops empty quads and
quads of ``draw_base - 1``, forms fine and coarse slots, sorts them by rank and lowest quad index
and cuts them into warps. Mixed quads get slot bit 94 and stay out of coarse slots. ``out_state``
is the table entry as it stood when the tile began.

Its own checks run with ``python3 -m unittest discover -s model``. They cover the warp example of the
interface page, empty tiles, the lowest-pixel rule, warp cutting, partly covered quads of a coarse
draw, 65-beat bursts, a packet inside a tile and a reset in mid-tile. For mixed quads they
cover every pair of covered pixels, uncovered pixels of other draws, the reserved bits, and the
interface page's mixed-quad example alone in its block, beside three plain full quads and twice
in one block. One test runs the interface page's warp example with one slot a warp, and another
lets mixed quads merge like plain ones. Both expect their check to object, so a wrong setting is
seen to fail.

``python3 model/vbs_model.py tests/cases/NAME.txt`` recomputes the warps of a case file and
compares them with the stored ones (exit 1 on any difference). ``--print`` lists the warps and
``--conflicts`` prints the bank conflicts of each tile. ``python3 model/gen_cases.py`` writes every
case file again. The case files are committed, and each begins with a line that names its
generator.

Case files
----------

A case file is text, one record a line. The bench reads it from ``DIR/TEST.txt``, or
``DIR/TEST_SEED.txt`` when ``+seed`` is given, where ``DIR`` is ``+cases`` (``tests/cases`` by
default). Input records are carried out in order. Warp records follow them.

======  ==================================  =====================================================
record  fields                              meaning
======  ==================================  =====================================================
B       gap cfg last tile end data          One beat. The source keeps ``in_valid`` low for gap
                                            cycles and then offers the beat until it is taken.
                                            A gap of -1 waits until ``in_ready`` is high and
                                            offers the beat in that same cycle. tile is the
                                            model's tile number, and end marks the last quad beat
                                            of a tile that the block must finish.
R       delay length offer settled          A reset after delay idle cycles, with ``rst_n`` low
                                            for length rising edges. With offer set, the next
                                            beat is on offer when ``rst_n`` falls.
Q       count                               Wait until count warps of the current segment have
                                            arrived.
D       cycles                              Idle cycles.
Y       mode a b [clock]                    How dispatch drives ``out_ready`` from now on. With
                                            clock 1 the block moves to test-mode capture, with
                                            clock 0 back to functional mode.
W       segment tile warp last draw state   One expected warp, with its 768-bit data in hex.
        data
======  ==================================  =====================================================

The ``out_ready`` modes are 0 (low), 1 (high), 2 (high in a percent of cycles, drawn every cycle
from a generator seeded by the run), 3 (high for a cycles, then low for b, repeating) and 4 (low for
a cycles, then high).

How the bench runs
------------------

The clock period comes from ``+period_ns``. The source changes its inputs at the falling edge of
``gpu_clk``, dispatch changes ``out_ready`` an eighth of a period later, and every check samples the
ports a quarter period before the rising edge. A transfer is therefore judged from settled values,
the same in RTL and in netlists without delays. ``scan_en`` and ``scan_in`` stay at 0 from time 0.

``scan_clk`` runs at its 10 ns period in every run, although nothing in functional mode uses it.
That way every run also shows that the root clock select keeps ``scan_clk`` away from the logic.
A Y record with clock 1 raises ``test_mode`` and leaves ``scan_en`` at 0, which is test-mode
capture: the block runs from ``scan_clk``, and its reset bypasses the synchronizer. ``gpu_clk``
keeps running, so the select must keep it out in turn. From then on the bench times everything by
``scan_clk`` exactly as it did by ``gpu_clk``, and the warp stream is checked against the model as
before. We change ``test_mode`` only while both clocks are low and after the bench has sampled
its last cycle, so the block sees no extra edge and no check straddles two periods.

At time 0 ``rst_n`` is high. It falls a quarter period later, so the block sees a real falling
edge, and stays low for 8 cycles. Nothing is judged before that edge, which lets the netlist runs
start from any state.

The bench checks the following in every run.

=====================================================  ================================================
check                                                  fails when
=====================================================  ================================================
warp stream                                            a warp differs from the model in ``out_data``,
                                                       ``out_draw``, ``out_state`` or ``out_last``, or
                                                       is missing or extra
held warp                                              the warp changes or ``out_valid`` falls while
                                                       ``out_valid`` is high and ``out_ready`` low
reset                                                  ``in_ready`` or ``out_valid`` is high while
                                                       ``rst_n`` is low, judged a quarter period after
                                                       it falls and before any clock edge
clearing after reset                                   ``in_ready`` is still low 300 cycles after the
                                                       release
registered handshake outputs                           ``in_ready`` or ``out_valid`` changes between
                                                       a quarter period after the rising edge and the
                                                       sampling point, where only ``in_valid`` and
                                                       ``out_ready`` move
unknown values                                         ``in_ready`` or ``out_valid`` is X after reset
                                                       (four-state simulation only)
output rate                                            12 or more warps in a row, each of eight fine
                                                       slots of one draw and with the quad indices
                                                       following on from warp to warp, take more
                                                       than 1.5 cycles a warp on average, while
                                                       ``out_ready`` has been high since the run's
                                                       start or its last reset
watchdog                                               no beat and no warp moves for 4,000 cycles, or
                                                       the run passes 400,000 cycles
=====================================================  ================================================

The output rate comes from the compactor, which places the eight fine slots of a group in one
cycle, so a long run of full warps of one fine draw leaves at about one warp a cycle. Bubbles occur
only where a draw starts or ends and where the gather replays a group, and they cost a few cycles
in a run. In the runs with ``out_ready`` always high the worst run of 12 or more warps averages
1.33 cycles a warp. A stage that stalls once a group, or a final register that waits for a slot
that is not there, gives 2 or more. The bench cannot tell these apart from the warp stream alone,
because the warps themselves come out right.

A run ends 100 cycles after its last expected warp, which catches warps that come too late. It
prints the first mismatches with tile and warp number and every differing slot, and then
``BENCH PASS`` or ``BENCH FAIL``.

Resets in a stream
~~~~~~~~~~~~~~~~~~

A reset splits the stream into segments. The model restarts at every reset, so the warps of a
segment are exact only for tiles that finished before it. Which of them had already left when
``rst_n`` fell depends on timing, so the bench takes the warps received before a reset as a prefix
of the segment's expected warps. Every received warp must equal the expected warp at its place,
and warps beyond the segment's list are extra. The rest of the segment is dropped at the reset.

Where the exact count matters, the stream quiesces first with a Q record. The model writes the
number of warps settled that way into the R record, and the bench fails when fewer than that had
arrived by the reset. The source holds its valid beat through a reset, so the beat on offer when
``rst_n`` fell is the first one offered afterwards, which is what a source that goes on does. The
reset is placed by the number of beats accepted, and its delay counts idle cycles after the last
of them, with the source idle meanwhile so that the count stays exact.

Runs
----

Each run is named by its plusargs. Every run compares the whole warp stream with the model.

=====================  ==============================================  ==============================================  ===================
run                    drives                                          checks in particular                            covers
=====================  ==============================================  ==============================================  ===================
test=workload          26 tiles with draw-state and ``draw_base``      the tile rate and the largest first-warp        R2, R9, throughput
                       packets between them, 1 to 6 draws a tile,      latency (figures below), with no bank           and latency
                       coarse and blending draws, empty, nearly        conflict by construction
                       empty and fully covered tiles. Then 8 fine
                       and 8 coarse tiles of 32 draws, each draw one
                       aligned group of eight full quads. Then, fine
                       and then coarse, 8 tiles whose aligned groups
                       each hold two new draws and 8 whose even
                       groups hold the draw before and two new ones,
                       a fifth of their quads partly covered. Last,
                       20 tiles whose sorted groups start three to
                       eight new draws: 6 with eight in each of
                       groups 0, 8, 16 and 24, 6 with four in every
                       fourth group, 4 with three in two random
                       groups of every six and 4 with five in two of
                       every ten, on one set of state words that
                       makes half the draws coarse. Input offered
                       every cycle, ``out_ready`` high
test=conflicts         12 rasterized tiles of 3 to 8 draws, quads      the warp stream with conflicts in every phase,  R2, conflicts
                       mixed at quad granularity                       and ``FIGURE conflict_tile_cycles``
test=back_to_back      back-to-back tiles right after reset with       sorting of distinct keys while the next tile    R1, R2, output
                       distinct keys in quads 0 to 31, a tile with     is written, tiles behind a stalled pass 1, the  rate
                       many three-way pass-1 conflicts, then two       output rate with fine blocks cut by every
                       more, three tiles of one fine draw that         group boundary, and pass 2 reading no lane
                       starts 2, 5 or 6 quads into the sorted order,   beyond the covered count, where half A still
                       then a full tile of rank 0 and seven tiles of   holds rank-0 descriptors that would sort first
                       17 to 119 covered quads (17 times 1 to 7), so
                       the last group of eight holds 1 to 7 lanes
test=one_bank          tiles whose quad q has draw ``draw_base + (q    the tiles behind a 256-cycle gather, with and   R3
                       mod 8)``, plain tiles behind them, and          without back-pressure
                       ``out_ready`` high 30 cycles, low 400
test=table             one word loading draws 8 to 11 with draw 8      ``out_state`` and coarse merging of draws 8     R4, S2, packet
                       live and unchanged, after an overwritten        to 11, tile N with the old entry of draw 5 and  order
                       write. Tile N, a packet making draw 5 coarse    tile N+1 with the new one, draw 1 dropped only
                       and a ``draw_base`` change, tile N+1, with      in tile N+1
                       ``out_ready`` low for 900 cycles from just
                       after tile N
test=ready_random      8 tiles with ``out_ready`` random at 15, 30,    no warp lost or sent twice, warps held while    R5, E1,
                       50 and 85 percent, alternating every cycle,     not taken, mixed flags under back-pressure      back-pressure
                       and one-cycle pulses, with input gaps. Then 4
                       back-to-back tiles whose edge quads carry two
                       draws, with ``out_ready`` random at 50 and 20
                       percent and alternating
test=coarse            coarse draws with partly covered quads in       merged coverage, triangle of pixel 0 of each    R6, E1, S1
                       every position of a block, one merged quad,     merged quad, fine slots for partial quads in
                       two coarse draws in one block, rasterized       quad order, the open slot of a split pair,
                       coarse draws with edge quads. Then groups       placed by the second draw's quads alone. The
                       whose head segment fills its warp and goes on   mixed flag, mixed quads kept out of coarse
                       with a coarse draw that has quads in the same   slots, open coarse slots with mixed quads on
                       block, for head segments of 1 to 7 lanes. Then  either side of the group boundary, no flag
                       mixed quads: the interface page's mixed-quad    from uncovered pixels, single pixels or
                       example alone in a block, beside three plain    bit 124
                       full quads and twice in a block, a coarse
                       block cut by a group boundary in six patterns,
                       every pair of covered pixels in a fine and a
                       coarse draw, a tile with input bit 124 set in
                       every quad, mixed quads in a short tile and in
                       a tile that a packet ends, and a mixed quad of
                       a dropped draw. Last, 16 back-to-back tiles of
                       mostly coarse draws in aligned groups, with
                       about a quarter of the quads mixed and
                       ``out_ready`` high
test=reset             resets of 4 cycles in mid-tile with a beat on   the tile in progress and tiles in flight lost,  R7, E1, test mode
                       offer, in mid-sort, in mid-gather with the      table and ``draw_base`` cleared, a beat taken
                       output stalled, and twice while the table is    in the first cycle ``in_ready`` rises, the
                       cleared, then packets first after reset. Then   warp stream in test-mode capture, where only
                       test-mode capture from ``scan_clk``: three      ``scan_clk`` may clock the block, and a reset
                       tiles with a reset in mid-tile, and one more    through the bypass. Mixed quads lost in flight
                       tile back in functional mode. Last, resets      and flagged again after the reset
                       with tiles of mixed quads in flight, in
                       mid-tile and with warps held at the output,
                       each followed by a beat taken in the first
                       cycle that ``in_ready`` is high
test=tile_length       63-, 1- and 17-beat tiles, 65-beat bursts, a    padding, tile ends, and a reset at each of the  R8
                       64-beat tile without ``in_last``, a packet      64 beat positions with the rest of the tile
                       with ``in_last`` in mid-tile, then a reset at   sent as a short tile
                       every beat position with the source going on
test=window            ``draw_base`` 1020 and 1021 with draws          ranks across the wrap, draws of lowest          S1, window
                       wrapping through 0, quads of ``draw_base - 1``  covered pixels, dropped quads, the empty-tile
                       and ``draw_base - 2``, quads with several       warp, packets with other opcodes ignored
                       draws, empty tiles, a tile of only dropped
                       quads, packets with unknown opcodes and
                       stray bits
test=random +seed=1    about 25 seeded random tiles mixing all of      everything above but mixed quads, which these   all
and +seed=2            the above: random packets, ``draw_base``,       streams do not hold, with resets at random
                       ``out_ready`` modes, input gaps, short and      points, compared as prefixes
                       long tiles, packets in mid-tile and up to
                       three resets
=====================  ==============================================  ==============================================  ===================

Together the runs take under 40 seconds in sign-off, because netlist and mutant runs repeat them.
The same bench runs in the four-state simulator through ``tools/sim.mk``.

Figures
-------

Cycles are rising edges of the clock that runs the block. A beat or warp is counted at the edge
where it moves.

``FIGURE tile_cycles`` (``test=workload``) is the mean time between the last warps of consecutive
tiles in steady state. With tiles ordered by their ``out_last`` transfer at cycles t(0) to t(N-1),
the first four tiles are left out as pipeline fill, and the figure is (t(N-1) - t(4)) / (N - 5),
rounded up. Since input is offered every cycle and ``out_ready`` stays high, the block alone sets
this rate. The specification's limit is 106.

``FIGURE first_warp_cycles`` (``test=workload``) is the largest, over all tiles of the run, of the
cycles from the transfer of a tile's last quad beat to the transfer of its first warp. Empty tiles
count too. The specification's limit is 128.

``FIGURE conflict_tile_cycles`` (``test=conflicts``) is measured as ``tile_cycles`` on the run with
bank conflicts.

No bank conflicts in the workload
---------------------------------

Each sort pass and the gather read eight consecutive positions a cycle, one per lane. In the
workload every draw, and the empty key, covers whole aligned groups of eight quads (two beats).
Pass 1 then reads eight quads of one key, which go to eight consecutive places of one bucket and so
to eight different banks. Every bucket holds a multiple of eight items, so each bucket starts on a
group boundary and pass 2 and the gather again see groups of one key, in order. The gather reads
eight consecutive quad indices, one in each record bank.

The 32 tiles that follow hold two or three draws in an aligned group, and their ranks rise with the
quad index, so the sorted order is the quad order. In the tiles of two draws a group, group g holds
ranks 33g and 33g+32, which share the low digit g: pass 1 again reads one key digit a cycle, and
pass 2 writes four quads at the end of one bucket and four at the start of the next. In the tiles
of three draws every rank has the low digit 0, so pass 1 keeps the quad order and pass 2 writes
eight consecutive places.

The last 20 tiles are built the same way. Every rank is a multiple of 32 and the ranks rise with
the quad index, so the sorted order is again the quad order and each phase reads and writes eight
consecutive places. Only 32 ranks qualify, so the random kinds pick their two groups among
positions 2 and up of each period of six or ten groups, which leaves at most 31 draws a tile. The
generator also asserts at most 63 warps a tile, the count of the tiles of two draws a group.

The model counts conflicts with a simple model of the three phases: destination bank (position mod
8) for each lane of a pass, record bank (quad index mod 8) for each lane of the gather, and one
extra cycle for every further lane in a busy bank. The generator asserts zero for every tile of the
workload, 224 gather cycles for the one-bank tile, and more than 100 for the conflicts run.

Netlist checks
--------------

Two short simulations run on a stitched netlist, the last one that the flow wrote or the one given
as ``NETLIST``: ``make scan-shift`` and ``make reset-x``. They use the kit's cell models with timing
off. The kit models its cells at regular Vt only, so ``scripts/netlist_sim.py`` writes a wrapper
for each low- and super-low-Vt cell of the netlist and an empty module for the tap cells, next to
the run. Each check has a target that feeds it a netlist with a deliberate fault and passes only
when the check rejects it: ``make scan-shift-test`` and ``make reset-x-test``.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` finds the chains in the netlist. It walks back from every SI pin and
every ``scan_out`` port through buffers and inverters to the flop or ``scan_in`` port behind it,
because a QN also feeds functional logic while every net has one driver. It fails when a flop or
port feeds two scan inputs, when a scan input has nothing behind it, when a flop is on no chain,
and when a length differs from the layout's chain report. It writes the length of each chain and
whether the chain inverts. ASAP7's scan flops have only a QN output, so every flop inverts, and a
chain of odd length gives its pattern back inverted.

``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and clocks
``scan_clk`` at 10 ns from an unknown start. It drives a random bit into every ``scan_in`` at each
falling edge and, a quarter period before the rising edge, compares each ``scan_out[i]`` with the
bit driven length(i) shifts earlier, inverted for an inverting chain. Every chain is checked for
at least 64 bits after it has filled, and an unknown value counts as wrong. In the 1.1 layout the
16 chains hold 21,960 flops: the eight even chains have 1,372 flops and keep the polarity, the
eight odd ones have 1,373 and invert.

``make scan-shift-test`` ties the SI pin of the middle flop of chain 0 low in a copy. The chain
tracer must reject the copy, and the simulation, given the chain lengths of the good netlist, must
report the broken chain.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/reset_x_tb.sv`` runs the block in four states from an unknown start, on the RTL and on the
netlist. ``gpu_clk`` runs for 10 cycles, ``rst_n`` is low for the minimum 4 rising edges, and the
bench then waits for ``in_ready``, offers one empty tile and waits for its warp. From the first
sample after ``rst_n`` falls, ``in_ready`` and ``out_valid`` must never be unknown and must be low
while ``rst_n`` is low, and ``out_last`` must be known whenever ``out_valid`` is high. The design's
own assertions are held off until ``rst_n`` rises, because before the reset they can only judge
unknown state.

``make reset-x-test`` cuts the fence's ``out_valid`` flop off from its reset in a copy of the
netlist (its D pin takes its own output), and the check must fail on it.

Mutants that change no output
-----------------------------

Sign-off's mutant check leaves some mutants that no stimulus at the ports can expose. Its proof
cuts the memories out, so it cannot use what a memory holds, and a large design can run past its
time limit. We list them by the change they make, since their numbers depend on the draw.

=============================================  ================================================
change                                         why no output can differ
=============================================  ================================================
``read_enable[5]`` of the descriptors at 1     The bank reads its last address again every
                                               cycle, and the macro and the wrapper reload the
                                               same word. The gather copies descriptors from the
                                               macro into its queue in the cycle they land. Pass 2 of the sorter may
                                               leave landed data in the wrapper while its first
                                               stage stalls, but pass 2 writes only half B
                                               while it reads half A, and pass 1 of the next
                                               tile waits until pass 2's reads are consumed. So
                                               the word is never rewritten while it is held
bit 3 of the gather's ``record_read_enable``   Record bank 3 reads during the reset, and the
at 1 under the reset                           macro's output then holds a word that nothing
                                               takes: the group register loads only with a
                                               landing wave, whose tag pipeline is reset to
                                               empty, and the first wave after the reset is
                                               issued by the unchanged logic. No write meets
                                               the read, since the writer's enables are reset
``final_valid`` at 1 in ``final_leaving``      With ``final_valid`` low, the mutant may take
                                               the branch that clears ``final_valid``, which is
                                               already low, in place of the one that clears
                                               ``final_wait``, which is already low because
                                               ``final_leaving`` needs it so. ``final_free`` is
                                               high either way. No register differs in any
                                               state
no reset on the gather's ``group_complete``    ``output_valid`` and the tag pipeline are reset
                                               at the first edge of the logic reset.
                                               ``group_move`` then equals ``group_complete``
                                               and clears it at the second edge, with
                                               ``group_free`` held low. The logic reset lasts
                                               at least three edges in functional mode, through
                                               the synchronizer, and four in test mode. The
                                               four-state bench run does fail on it, because
                                               an unknown ``group_complete`` gives an unknown
                                               ``group_move``, which never clears it, and no
                                               warp comes out
``stage1_lanes[QUAD*i + 84 +: 2] == 2'd3`` at  Every gather group of a tile but the last has
1 under ``if (stage1_mask[i])`` for lane 4     all eight lanes, so the last segment of a group
(``i`` = 4), in the logic of                   ends at lane 7, paired or not. Lane 4 as the
``trailing_index3``                            last lane decides only in the tile's last group,
                                               where no slot is left open. The same holds for
                                               bit 2 of ``trailing_block`` at 1 when lane 7 is
                                               not in the segment
``stage1_lanes[QUAD*i + 84 +: 2] == 2'd3`` at  A coarse block has at most four quads, and the
1 for lane 6 (``i`` = 6), in the logic of      previous group's last lane is one of them, so
``cont_index3``                                only lanes 0 to 2 can continue an open block.
                                               Lane 6 never does. The same holds for
                                               ``stage2_trailing_cont`` at 0: a last segment
                                               whose last lane continues the block would need
                                               nine quads in it. The last lane of a pair is in
                                               its second segment, which never continues a
                                               block
``stage1_second[1]`` at 0 in                   The change drops lane 1 from a pair's trailing
``stage1_second[i] || !stage1_pair``, in the   block when lane 1 is in the second segment. The
logic of ``trailing_full``                     trailing block matters only when the pair ends
                                               its group, and then it ends at lane 7, since
                                               every group but a tile's last has eight lanes.
                                               The second segment's lanes in that block are
                                               quads of one draw and one block, at most four,
                                               so they start at lane 4 at the earliest. In a
                                               tile's last group no slot is left open
``!found`` inverted in the lane-0 term of      ``group_starts[0]`` is never set. The group
``group_start_draw``                           register takes a group only once its first start
                                               has been read, and a start in lane 0 is always
                                               the group's first. The compactor's assertion
                                               ``no_unread_first_lane`` states it
=============================================  ================================================

The draw-state macro's clock inverted, which runs the macro on the falling edge, is caught by the
runs. The compactor reads draw starts one a cycle, so two reads often come in consecutive cycles,
and the wrapper's capture register then takes the second read's word for the first one. Seven of
the twelve runs, ``test=workload`` among them, fail on it with a wrong ``out_state``.
