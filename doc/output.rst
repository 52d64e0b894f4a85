Output side
===========

The output side turns the gather's stream of sorted quads into warps and owns the order
between tiles and draw-state writes. It consists of the warp compactor (``u_compactor``), the
draw-order fence (``u_fence``) with the output register, the draw-state table
(``u_draw_state``) and the clock and reset block (``u_clocks``). All of it runs on the root
clock ``clk``, which is ``gpu_clk`` in functional mode.

Compactor pipeline
------------------

The gather offers a group of up to ``SORT_LANES`` quads a cycle. A group can hold quads of
several draws, and every quad of a draw needs that draw's table entry before it becomes a slot,
because the coarse bit decides whether fully covered quads merge. We therefore cut each group
into segments, where a segment is the run of lanes that share one draw. One segment moves down
the pipeline per cycle.

=====================  ===============================================================
stage                  what happens
=====================  ===============================================================
group register         holds the accepted group and a mask of lanes still to send.
                       The head segment is the first pending lane and every pending lane
                       up to the next change of draw.
table read             runs ahead of the segments. The lanes that start a draw, or a
                       tile, are read one a cycle in stream order, from the group
                       register, the group that the gather offers and the complete
                       group behind it.
stage 1                the segment's entry is queued or on its way. Slot ranks are
                       counted for the three cases below.
stage 2                the entry is taken from the entry queue. The fine or coarse image
                       of each lane goes through an OR crossbar onto eight rank slots.
stage 3 (placer)       the rank slots are rotated by the warp's fill count and ORed into
                       the warp register.
final register         a finished warp waits here for the fence.
=====================  ===============================================================

The table answers three cycles after the request (a register beside the macro, the macro and
the wrapper's capture register). Every answer goes into an eight-entry queue, and stage 2 takes
it from there one cycle later, so the coarse bit, which selects every slot image, starts from a
register. A read takes four cycles to reach stage 2, so the reads look up to two groups ahead.
Reads go in stream order: first the starts that the group register still holds, then those of the
offered group, then those of the complete group behind it. The offered group is taken once its
first start has been read. Its first segment, alone or as a pair, leaves the group register in
the cycle after the take, with its entry on the way. The group's other starts are then read from
the group register one a cycle, while its segments leave one a cycle, so each entry reaches the
queue in time for its segment's stage 2. The group register takes the next group only once all
its starts are read. So a group that starts eight new draws sends a segment every cycle, and the
register does not stand empty before it or after it. A group is looked at only when every start
ahead of it has been read, because its lane 0 starts a draw when its draw differs from the last
one read.
A segment of the draw that is already being placed needs no read and no entry. A draw change
at a group boundary costs no cycle.

A group whose head segment goes on with the draw being placed and whose next segment starts a
new draw sends both segments in one cycle, as a pair. The head segment's slots close its draw's
warp, which leaves unless it is empty, and the second segment's slots start the next warp. Stage 1
counts the second segment's ranks from the head segment's lane count, which no head rank reaches,
so every lane's rank stays at or below its lane number and the crossbar is no larger than for one
segment. Stage 3 places the head ranks behind the warp's fill and the second segment's ranks at
positions 0 up in the next warp. Two cases take two cycles, the head segment going first: its
slots overflow the warp, or it makes slots and the second segment's slots outnumber those already
in the warp, since both would then need one position. A group that starts with a new draw, and a
third segment, go on one a cycle.

With eight lanes of fine quads of one draw, eight slots are placed each cycle, so from the
first warp of a tile on, one warp leaves per cycle. A warp that is exactly full waits in the
warp register for the next segment, so the first warp of a tile reaches ``out_valid`` about seven
cycles after the gather offers the tile's first group. The workload gives at most 110 cycles from
the last input beat to the first warp, against the specification's 128 (run b07).

Forming slots
~~~~~~~~~~~~~

Stage 1 counts three sets of ranks, since the coarse bit is not known yet:

* F, a fine draw. Every lane makes a slot, in lane order.
* A, a coarse draw. A full lane whose block already has a full lane earlier in the segment makes
  no slot. It merges into the slot of that earlier lane, which we call the block's first full
  lane.
* B, a coarse draw whose first block was left open by the previous group (see below). Its full
  lanes of that block merge into the open slot instead.

A lane is full when its quad is fully covered (coverage 1111) and not mixed, so in a coarse draw
a mixed quad makes a slot of its own, like a partly covered one. Before release 1.2 every fully
covered lane was full.

A rank is kept one-hot and moves up one place past each lane that makes a slot, which costs one
AND-OR level a lane where a prefix count would need an adder chain. A merging lane takes the rank
of its block's first full lane, so the crossbar ORs the images of a block into one slot. A fine
image carries the quad index, coverage and four triangles. A coarse image carries the block
index, one coverage bit and one triangle field, so the OR of the images of a block is its coarse
slot. For example, a coarse draw whose quads 4, 5 and 7 are fully covered and quad 6 is not
gives a coarse slot at quad 4 (coverage 1011) followed by a fine slot for quad 6. If quad 5 is
mixed as well, the coarse slot has coverage 1001 and fine slots for quads 5 and 6 follow it.

Stage 3 places rank r at position (fill + r) mod 8. Positions that wrap belong to the next
warp, and the current warp moves to the final register in the same cycle. Of a pair, position p
below the fill takes the second segment's rank p plus its start instead, and belongs to the next
warp. The 64 rotation
selects are registered one cycle ahead from the next fill count, because each of them drives a
whole slot. A warp that is exactly full stays in the warp register until the next slot or the
end of the draw, because a later lane could still merge into it. A segment of a new draw starts
at fill 8, which sends the old draw's warp on.

Open coarse slots
~~~~~~~~~~~~~~~~~

Quads of one block are consecutive in the sorted stream, so a block of a coarse draw can be cut
by a group boundary. When the last lane of a group belongs to a block of a coarse draw that has
a full quad, the tile goes on and the lane is not quad 3 of its block, the block's coarse slot
is left open. We remember only its position and whether its warp has already moved to the final
register. The first segment of the next group that still belongs to the block (marked ``cont``
at the group register) ORs its full quads into that position, wherever the warp is. Stage 2
needs to know whether the slot is open when it chooses between A and B, so stage 3 hands it the
state that it will have after its own segment. A final register that holds an open slot does not
offer its warp to the fence until the slot closes. The slot closes when a later block or draw
appears, when quad 3 of the block arrives, or at the end of the tile.

The merge into the open slot is done even when stage 3 must stall for a full final register.
Without that, a warp waiting for its open slot would block the segment that closes the slot.

Mixed flag
~~~~~~~~~~

The flag of a mixed quad travels with the quad from the writer to its slot. The writer works it
out beside the rank key and stores it in bit 124 of the record, in place of the input's reserved
bit, which is not sent on. It computes the flag for the input register and for the first skid
entry apart and picks one like the beat, so the compares of draw IDs start from registers and
not from the skid select. The gather carries record bit 124 through its crossbar to its lane like
any other record bit.

The compactor takes bit 124 of each lane's record into vectors of its own, one bit a lane, beside
the lane words (``u_group_mixed``, ``u_stage1_mixed`` and ``u_stage2_mixed``), which load with
the lane registers next to them. Stage 1 counts a mixed lane as not full, and stage 2 places the
flag in bit 94 of the lane's fine image. A coarse image keeps bit 94 at 0. The lane words keep
their 102 bits and their order (finding E2 of the design review).

End of a tile
~~~~~~~~~~~~~

The tile's last segment sends the warp register on with ``out_last`` set. If that segment also
overflows the warp, the full warp leaves first and the rest follows in the next cycle. An empty
tile arrives as one group with no valid lane and the last flag, and gives one warp with no slot,
``out_draw`` 0 and ``out_state`` 0. A group with no valid lane and no last flag is taken and
dropped.

Output register and skid
------------------------

``out_valid``, ``out_data``, ``out_draw``, ``out_state`` and ``out_last`` come straight from the
output register at the east edge. Its load enable is ``out_ready | !out_valid``, formed from the
port in the same cycle, because a warp moves at the edge where valid and ready are both high.
The enable, ANDed with "a warp to take" (the skid full or the compactor offering a warp), goes
only to the clock-gate enables of the output register (100 gates of 8 flops for the 795 bits),
not to mux selects, so the late ``out_ready`` drives a shallow buffer tree. ``out_valid`` takes
"a warp to take" whenever the load enable is high; the other bits load only with a warp, since
they are unspecified while ``out_valid`` is low.

The skid register sits behind it and loads whenever it is empty and the compactor offers a warp,
so its clock gates are enabled from registers. The compactor sees ``warp_ready = !skid_valid``,
which is also a register.

====================  ================  =================  ======================
load enable           skid              output register    skid next
====================  ================  =================  ======================
1                     empty             compactor's warp   empty
1                     full              skid               empty
0                     empty             holds              compactor's warp, if
                                                           offered
0                     full              holds              holds
====================  ================  =================  ======================

So a warp is never lost or sent twice, whatever ``out_ready`` does from cycle to cycle. An
assertion checks that an untaken warp stays unchanged.

Fence and the ordering rule
---------------------------

The writer hands every draw-state word write to the fence in stream order and pulses
``tile_start`` when it accepts a tile's first beat. The fence counts the pulses and tags each
queued write with the count at the time it arrives, which is the index of the first tile that
must see the write. The compactor counts the tiles whose draw starts have all been read as
``read_tile``, which is the tile now doing table reads. The rule is then:

* the queue head is written when its tag is at most ``read_tile``, since every earlier tile has
  made its last read;
* while that holds, ``table_hold`` is high and the compactor issues no read, so a tile never
  reads the table while a write ahead of it is queued.

Both sides decide from the same comparison in the same cycle, so a read and a write never meet
on the single port. The tags are 4 bits and wrap. Fewer than eight tiles are ever between the
writer and the compactor, so the sign bit of ``read_tile - tag`` tells ahead from behind. The
queue holds four words. When it is full, ``config_ready`` is low and the writer holds the
configuration beat.

For example, tile 5 is still being read when a packet writes word 2 between tiles 6 and 7. The
write gets tag 7. Tile 6 reads word 2 unchanged. When tile 6's last read is issued,
``read_tile`` becomes 7, the write goes out and tile 7's first read waits one cycle for it.

The tag counts tiles rather than warps, so a write is applied as soon as the earlier tiles have
read the table, which can be before their warps leave. That is the same result, because the
table is read only once per draw and tile.

Draw-state table
----------------

The table is one ``vbs_sram_1rw_256x64`` of 256 words of four 16-bit entries. Draw d is entry
``d[1:0]`` of word ``d[9:2]``. Requests from the compactor and the fence are registered beside
the macro, and the entry is selected after the wrapper's read register. After reset the fence
writes 0 to all 256 words, one per cycle, and then raises ``table_clear_done``. The writer holds
``in_ready`` low until then.

Clocks and reset
----------------

``vbs_clocks`` selects ``scan_clk`` when ``test_mode`` is high through an AND-OR cell and an
inverter, since the kit has no mux cell. Both modes hold ``test_mode`` steady, so the select
never switches with a clock running. ``rst_n`` clears a two-stage synchronizer of
``DFFASRHQNx1_ASAP7_75t_R`` cells, which are the only flops without scan. Their output is
inverting, so the first stage is preset and the second cleared. In test mode the synchronizer
is bypassed. The logic reset ``reset`` is a plain flop of ``!reset_sync_n``, and every unit uses
it as a synchronous reset.

The top gates ``in_ready`` and ``out_valid`` with ``reset_sync_n``, which falls as soon as
``rst_n`` does, so no port takes a transfer while the logic behind it is in reset.

=======================================  ==============================================
edge (rst_n low across edges 1 to k)     event
=======================================  ==============================================
assertion                                ``reset_sync_n`` falls, ports close
1                                        ``reset`` rises
low phase after 1                        clock-gate latches take the forced enable
2                                        every register of the output side is reset,
                                         gated ones included
3                                        the wrapper's read flag, which follows its
                                         registered enable, is clear
k+2                                      ``reset_sync_n`` rises
k+3                                      ``reset`` falls, the table clear starts
k+259                                    the clear is done
=======================================  ==============================================

The output side is clear after three edges whatever k is, because the synchronizer stretches
the reset. The specification's minimum of four cycles leaves one edge of margin. ``in_ready``
is high from exactly the 261st rising edge after the release.

Clock gating
------------

Every clock gate is a ``vbs_clock_gate`` with its test enable on ``scan_en`` and its enable
ORed with ``reset``, so gated registers see the reset edges.

======================  ======  ==========  ===================================
register                bits    flops/gate  enable
======================  ======  ==========  ===================================
group register          824     16          a group is accepted
stage 1, stage 2 lanes  816     16          the stage loads
mixed flags of group,   3 x 8   8           as the lanes beside them
stage 1 and stage 2
stage 3 rank slots      864     16          stage 2 moves on
warp register           768     16          stage 2 moves, merges or closes
final register          795     16          a warp arrives or merges
skid                    795     16          skid empty and a warp offered
output register         795     8           ``out_ready | !out_valid``, and a
                                            warp to take
configuration queue     4 x 76  16          write into that entry
======================  ======  ==========  ===================================

Checks in the RTL
-----------------

The RTL carries assertions that synthesis ignores: the output register holds an untaken warp,
the compactor issues no table read while ``table_hold`` is high, the table port never gets a
read and a write in one cycle, a waiting final register always belongs to an open coarse slot,
and no 1R1W wrapper reads and writes one address in one cycle.
