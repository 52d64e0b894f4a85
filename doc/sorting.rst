Sorting core
============

The sorting core takes the quads of a tile from the input port and hands them to the
compactor in ascending (rank, quad index) order. It consists of the writer (``u_writer``), the
radix sorter (``u_sorter``), the gather (``u_gather``) and two memories, the record storage
(``u_records``) and the descriptor storage (``u_descriptors``). The writer stores a 128-bit
record of each quad and its 10-bit rank key. The sorter sorts a small descriptor per quad (key and
quad index) with a two-pass LSD radix sort over 5-bit digits, and the gather reads the records
back in sorted order. All figures below are for ``SORT_LANES`` = 8 unless stated otherwise, and
every unit also works at 4 to 8 lanes.

Storage
-------

The core holds tiles in two slots. A slot is a set of resources that a tile keeps from its first
beat until the gather has read its last record. A slot's record storage is released in two
halves, so a third tile can start writing a slot while the gather still reads the upper half of
the tile before it (see Slot ownership).

=====================  ==============================  ======================================
store                  organization                    written and read by
=====================  ==============================  ======================================
record storage         8 banks of a lo and a hi        writer writes four banks a cycle,
                       fakeregfile_64x64, word =       gather reads up to eight
                       {slot, quad index 7:3},
                       bank = quad index 2:0
key buffer (flops)     2 slots of 64 rows of four      writer writes a row a cycle, pass 1
                       10-bit keys                     reads ``SORT_LANES`` keys a cycle
histogram (flops)      2 slots of 2 digits of 32       writer counts, sorter reads one digit
                       8-bit buckets                   of one slot for the prefix sums
descriptor storage     8 banks of fakeregfile_64x64,   pass 1 writes half A, pass 2 reads A
                       word = {half, position 7:3},    and writes half B, gather reads B
                       bank = position 2:0
=====================  ==============================  ======================================

A stored record keeps the input record's triangle IDs (bits 30p+19:30p), coverage (123:120) and,
in bit 124, the mixed flag (see Writer). Bits 29:20 hold the quad's draw, the draw of its lowest
covered pixel, and the other pixels' draw fields (59:50, 89:80, 119:110) and bits 127:125 are 0.

A descriptor is 18 bits, the key in bits 17:8 and the quad index in bits 7:0. The upper 46 bits of
each descriptor word are written as zero and never read.

Empty quads and dropped quads (rank 1023) get key 1023 in the key buffer and are left out of
the histogram, of both passes and of the gather. The descriptors of a tile with ``covered``
sent quads therefore fill positions 0 to ``covered`` - 1 of each half, pass 2 and the gather
read only those, and a tile without a sent quad skips both passes and the gather's reads.

Bucket counts wrap at 256. A bucket only reaches 256 when every quad of the tile is in it, and
the prefix sums are taken mod 256 too, so the positions come out right. The covered count has
nine bits.

Writer
------

The input flops load straight from the ports whenever the registered ``in_ready`` is high, with
only the clock gate in front of them, and the valid flop takes ``in_valid & in_ready``. Because
``in_ready`` is decided a cycle before the writer sees the beat, a two-entry skid follows the
input register. The writer processes the oldest beat in the skid, or the input register when the
skid is empty. ``in_ready`` rises for the next cycle only if the skid, after this edge, plus a
beat that may arrive at this edge, leaves room for one more beat. In a stream that the writer
takes every cycle the skid stays empty and ``in_ready`` stays high.

A quad beat k of a tile writes its four records into banks {k[0], j} at word {slot, k[5:1]}, so
every beat uses four distinct banks and no write waits for another. In the same cycle the writer
picks each quad's draw (that of its lowest covered pixel), which goes into the stored record and,
less ``draw_base``, into the key (1023 for an empty quad) of a key row register. A cycle later that row is written into the key buffer and counted into the histogram of
the slot. The first row of a tile clears the slot's counts.

A tile ends at the beat with ``in_last``, at its 64th beat, or ahead of a configuration beat. On a
short tile the writer writes a row of empty keys each cycle until row 63 is written, and takes no
beat meanwhile. No records are written for padding, because empty quads are never read. After row
63 the slot is handed to the sorter (``tile_done``) with its covered count. The writer also keeps,
for each slot, the covered count of rows 0 to 31, the slot's lower half.

A new tile starts only in a slot whose lower half the gather has released, and writes its beat 32
on, padding rows included, only once the gather has released the whole slot. Configuration words (opcode 0x01)
leave through a register, and a tile may not start while a word is still waiting there, so that
``tile_start`` and the ``config_valid`` transfers reach the fence in stream order. Opcode 0x02
loads ``draw_base``, which can only change between tiles.

Sorter
------

The sorter handles one pass at a time, in the order pass 1 of tile N, pass 2 of tile N, pass 1 of
tile N+1. Its sequencer goes through these phases.

=============  =====================================================================
phase          what happens
=============  =====================================================================
first prefix   prefix sums of the low digit of the next slot, three cycles
first pass     reads ``SORT_LANES`` keys a cycle from the key buffer, in quad order
first drain    waits until the first stage holds no pass-1 group
second prefix  prefix sums of the high digit, three cycles
second wait    waits for the pass-1 writes to finish and for half B to be free, which it is
               from the cycle of the gather's ``descriptors_released``
second pass    reads half A a group a cycle, positions 0 to ``covered`` - 1
=============  =====================================================================

The prefix unit sums groups of four buckets in its first cycle, adds up the totals of the groups
below each group in its second, and adds the two while the offsets are loaded in the third.

Both passes feed the same scatter pipeline.

======  ==========================================================================
stage   work
======  ==========================================================================
S1      group of lanes: valid, digit (also one-hot, for the bucket counts), descriptor
S2      destination of each lane, registered: bucket offset + rank among earlier
        lanes with the same digit. The offsets advance by the group's bucket counts
S3      bank-conflict check on the registered destinations and the write crossbar
        into the bank registers, which drive the descriptor macros
======  ==========================================================================

The conflict check grants each lane whose bank no earlier pending lane of the group uses. The
lanes left over stay in S2 for the next cycle, and the stall holds S1, S2, the offsets and the read
side through their clock-gate enables. S1's lanes load only when a valid group enters, and its
valid flag follows every cycle that does not stall. Because the check starts from flops and only
compares 3-bit bank numbers, the check and its fan-out fit in one cycle.

Pass 1 reads the key buffer through a multiplexer with a one-hot group select, so its keys reach
S1 in the same cycle. Pass 2 reads the descriptor banks, whose data arrives three cycles after the
request is decided, and a stall can't recall a read in flight. We therefore rely on the wrapper
holding its read data until the next read lands. An item that S1 can't take is copied into a
two-entry skid only when a new read is about to overwrite it, and a read is issued only while the
request register, the macro, the wrapper register and the skid hold at most two items after this
edge. With that limit the skid never overflows and a stall costs no bubble.

A tile is handed to the gather (``sorted_tile``) once no pass-2 item is left in the read path, S1
or S2, and half B is free again. Its last writes may still be in the bank registers: they reach
the macros at that edge, and the gather's first read of half B comes three edges later.

Gather
------

The gather reads the tile's descriptors from half B a group a cycle into a 16-entry group
queue, as long as the queue has a free entry for every read in flight. It takes the descriptors
from the macros' outputs, a cycle before the registers beside them, which pass 2 reads. The group
at the head of the queue is issued to the record banks in waves. A wave holds every pending lane
whose bank no earlier pending lane uses, as in the scatter. The record banks have no register
beside them: the records of a wave issued in one cycle are steered from the macros' outputs into
the lanes of the group register (the first stage of the data crossbar) at the second edge after
it, and the group register is complete after the group's last wave. A complete group moves into
the output register (the second stage), which drives ``sorted_*``. Each quad's draw is bits 29:20
of its stored record.

The output register may hold for any number of cycles. If a wave lands while the group register
is complete and can't move, the wave is dropped, every wave in flight is dropped with it, and the
issue pointer goes back to the oldest group that has not fully landed. The queue keeps every
group until its last wave is in the group register, so nothing is lost, and no buffer is needed
for the 128-bit records in flight. While the output register holds, the gather issues waves only
when the compactor expects to take the offered group within two cycles (``take_soon``), so that
they land as the group register moves on. A hold that ends as expected costs nothing beyond its
own length. One that the compactor did not foresee, such as a first segment that turns out to
start a group of several new draws or ``out_ready`` going low, costs two cycles more.

The gather sends ``descriptors_released`` when it has issued its last descriptor read of the tile,
which, with 16 groups in the queue, comes once the tile's 16th group is in the group register, so
pass 2 of the next tile does not wait for the warps of the tile's last groups. It sends
``slot_release`` when the tile's last group is in the group register, after which no record of
the slot is read again. It counts the covered quads of the slot's lower half (quad index below 128)
in each group that it completes, and sends ``lower_release`` once the count equals the writer's
lower-half count of that slot. A tile with no sent quad passes through as one group with no valid lane
and ``sorted_last`` set. Lanes that are not valid carry whatever the group register held.

Slot ownership
--------------

==========================  =================================  ==================================
resource                    held from                          released at
==========================  =================================  ==================================
record slot, lower half     writer's first beat of the tile    gather's last read of a lower-half
(quads 0 to 127)                                               record (``lower_release``)
record slot, upper half     writer's first beat of the tile    gather's last record read
(quads 128 to 255)                                             (``slot_release``)
key buffer slot             writer's first row                 pass 1's last read
histogram slot              writer's first row                 start of the second prefix
descriptor half A           pass 1's first write               pass 2's last read
descriptor half B           pass 2's first write               gather's last descriptor read
==========================  =================================  ==================================

The writer alternates slots, and every later stage takes tiles in the same order. The lower half
of a record slot is released once the gather has started the slot's tile, after its pass 1 and
second prefix, so the key buffer and histogram slots are always free when the writer claims a
slot again. When the sorted order follows the quad order, the writer then follows the gather
through the slot about half a tile behind it, and a third tile is in the core. Pass 1 of a tile can overlap the gather of the tile before it, because pass 1
reads the key buffer and writes half A only. Pass 2 of tile N+1 waits for the gather of tile N to
finish its descriptor reads, because both use half B.

The RTL asserts that no key of a slot still waiting for pass 1 is overwritten, that records are
written only into a half slot that the gather has released and the gather never releases a half
that is being written, and that no pass-2 write reaches half B before the gather of the previous tile released
it. These are review findings R1, R2 and R3 of the design review.

Cycle budget
------------

The first-warp latency counts from the edge at which the tile's last beat is accepted. With no
bank conflicts and no hold at the output, a full tile of one draw that finds the sorter idle went
through these steps in the simulator (the first tile of run b06's case of one fine draw a tile).

==================================================================  ======
step                                                                cycles
==================================================================  ======
input register, key row, histogram, hand-off to the sorter          4
prefix sums of the low digit, pass 1 (256 keys), drain of S1 and     39
prefix sums of the high digit
pass 2 (32 groups), drain and hand-off to the gather                 39
descriptor reads, record waves, group and output registers           8
total to ``sorted_valid``                                           90
compactor and the output register, to the first warp                 7
==================================================================  ======

In back-to-back traffic the pass 2 of a tile waits for the gather of the previous tile to read its
last descriptors, which adds about a dozen cycles (109 in that case).

The sustained rate follows from the record slots. A slot's lower half is held from the tile's
first beat until the gather has read its lower-half records, and the whole slot until the last
record read. The writer of the next tile but one waits for the first before its beat 0 and for
the second before its beat 32, so when the sorted order follows the quad order the two tiles in a
slot overlap by about half a tile. Full tiles of one draw at eight lanes then run at 76 and 91
cycles alternately, and tiles of 16 or 32 draws at about 90 (run b07). At fewer lanes each pass
and the gather take 256 / ``SORT_LANES`` groups, so both figures grow.

Bank conflicts only stretch the passes and the gather. In the worst case every group of every
phase falls into one bank and each of the three phases takes 256 cycles, so a tile takes about
768 cycles.
