Busselton-VBS interface
=======================

Busselton-VBS takes the quads of one 32x32-pixel tile from the hidden-surface-removal (HSR) unit,
sorts them by draw and sends them on to shader dispatch as warps of eight slots, where every warp
belongs to one draw. This page gives what is seen at the ports, exactly enough to build a testbench
and a reference model from it. The reference model in ``model/`` follows this page, and where the
two differ this page is right.

Bits are numbered from 0 at the least significant end. ``x[a:b]`` is the field from bit b to bit a.

Ports
-----

All ports are synchronous to ``gpu_clk`` in functional mode, except ``rst_n`` and the scan ports.

============  =====  =====  ====================================================
port          dir    width  function
============  =====  =====  ====================================================
gpu_clk       in     1      functional clock, 1.4 GHz
scan_clk      in     1      scan clock, 100 MHz, used in scan shift only
rst_n         in     1      reset, active low, asserted asynchronously
test_mode     in     1      1 selects scan_clk and bypasses the reset synchronizer
scan_en       in     1      scan shift enable
scan_in       in     16     scan chain inputs
scan_out      out    16     scan chain outputs
in_valid      in     1      input beat is valid
in_ready      out    1      block accepts the input beat
in_cfg        in     1      the beat is a configuration packet
in_last       in     1      the beat is the last of its tile
in_data       in     512    four quads, or one configuration packet
out_valid     out    1      a warp is valid
out_ready     in     1      dispatch accepts the warp
out_data      out    768    eight slots
out_draw      out    10     draw ID of the warp
out_state     out    16     draw-state entry of the warp's draw
out_last      out    1      last warp of the tile
============  =====  =====  ====================================================

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. ``scan_out`` carries
no function then, and its value is not specified.

Handshakes
----------

Both streams use a valid/ready handshake. A beat or a warp moves at a rising edge of ``gpu_clk``
at which valid and ready are both high. ``in_ready`` and ``out_valid`` come from registers and
are gated only by the reset, so neither depends on ``in_valid`` or ``out_ready`` in the same
cycle. The other outputs of the warp stream come straight from the output register.

==========================================  ===========================================================
at a rising edge                            outcome
==========================================  ===========================================================
``in_valid`` and ``in_ready`` high          the beat moves. ``in_cfg``, ``in_last`` and ``in_data`` are
                                            sampled at this edge only
``in_valid`` high, ``in_ready`` low         nothing moves. The source must keep the beat on offer,
                                            unchanged, until it moves
``in_valid`` low                            nothing moves, and ``in_cfg``, ``in_last`` and ``in_data``
                                            are ignored, whatever ``in_ready`` is
``out_valid`` and ``out_ready`` high        the warp moves. The next warp can be offered from the very
                                            next cycle, so warps can leave one a cycle
``out_valid`` high, ``out_ready`` low       nothing moves. ``out_valid`` stays high and ``out_data``,
                                            ``out_draw``, ``out_state`` and ``out_last`` keep every bit
                                            until the edge at which ``out_ready`` is high
``out_valid`` low                           nothing moves and ``out_ready`` is ignored.
                                            ``out_data``, ``out_draw``, ``out_state`` and ``out_last``
                                            are not specified and can change in any cycle
==========================================  ===========================================================

``in_ready`` can rise or fall in any cycle, with or without a beat on offer. In particular it can
fall without a transfer, when the input buffer fills. The block does not check that the source
keeps its beat: a beat withdrawn before it moved is simply not taken. ``out_valid`` never falls
without a transfer, except in reset. Dispatch can raise and drop ``out_ready`` in any cycle, for
any number of cycles, and can hold it high with no warp on offer. A warp on offer while
``out_ready`` is low waits without limit.

Input beats
-----------

A beat with ``in_cfg`` low carries four quads. Quad j (0 to 3) is ``in_data[128*j+127:128*j]``,
and its 128-bit record has these fields.

=============  ========  ======================================================
bits           field     meaning
=============  ========  ======================================================
30p+19:30p     triangle  triangle ID of pixel p (p = 0 to 3), 20 bits
30p+29:30p+20  draw      draw ID of pixel p, 10 bits
123:120        coverage  bit p set when pixel p is covered
127:124        reserved  ignored, and not sent on
=============  ========  ======================================================

Pixels of a quad are numbered in raster order (0 top left, 1 top right, 2 bottom left,
3 bottom right). Beat k of a tile (k = 0 to 63) carries the four quads of 4x4-pixel block k in
Morton order, so quad index 4k+j is quad j of block k.

Draw of a quad
~~~~~~~~~~~~~~

The HSR unit sends quads whose covered pixels all belong to one draw. The draw of a quad is the
draw ID of its lowest covered pixel. This also defines the result for a quad that breaks the
rule: its pixels all go out under that draw, and the other draw IDs are dropped. From release 1.2
such a quad is marked as mixed in its slot (see Mixed quads below). A quad whose coverage is zero
is empty. It is stored but never sent on.

Sort key
~~~~~~~~

The key of a covered quad is its draw's submission rank, ``(draw - draw_base) mod 1024``, where
``draw_base`` is the mode register described below. Empty quads get the reserved key 1023. At most
1,023 draws can be live, so ranks of covered quads run from 0 to 1022. A covered quad whose draw
is ``(draw_base - 1) mod 1024`` has rank 1023 too. It lies outside the window of live draws and
is dropped like an empty quad.

Tiles
-----

A tile is 64 beats of quads. Its first beat is the first quad beat after reset, after the end of
the previous tile, or after a configuration beat. A tile ends at the beat with ``in_last`` set or
at its 64th beat, whichever comes first.

Tiles of the wrong length are handled as follows.

* A tile that ends at ``in_last`` before its 64th beat is padded with empty quads up to 256
  quads. The block pads four quads per cycle and takes no new beat meanwhile. ``in_ready`` can
  stay high for up to two cycles after the ``in_last`` beat has moved, and the beats taken then
  wait in the input buffer until the padding is done.
* A 64th beat without ``in_last`` ends the tile all the same. The next quad beat starts a new
  tile, so a 65-beat burst becomes a full tile followed by a tile of one beat (padded), provided
  that the 65th beat has ``in_last``.
* A configuration beat that arrives inside a tile ends that tile first, as if the previous beat had
  carried ``in_last``. The configuration then takes effect as for a beat between tiles.
* A tile in progress when reset is asserted is lost, together with every tile still inside the
  block. After reset, the first quad beat accepted starts a new tile, whatever the beat's position
  was in the source's own count.

Every tile produces warps, and its last warp has ``out_last`` set, even when the tile has no
covered quad.

Configuration packets
---------------------

A beat with ``in_cfg`` high is one configuration packet. ``in_last`` is ignored on it. The
opcode is ``in_data[7:0]``.

======  ===================  =======================================================
opcode  packet               fields
======  ===================  =======================================================
0x01    draw-state word      ``in_data[15:8]`` word address w, ``in_data[79:16]`` the
                             word: the entry of draw 4w+i is ``in_data[16*i+31:16*i+16]``
0x02    mode registers       ``in_data[25:16]`` new ``draw_base``
other   none                 accepted. Like any packet it ends a tile in progress, and it
                             has no other effect
======  ===================  =======================================================

Other bits of a packet are ignored. A packet takes effect for every quad beat that follows it in
the stream, and for none before it. In particular a draw-state word written between tile N and
tile N+1 is seen by every warp of tile N+1 and by none of tile N, however far tile N has still to
go inside the block. A draw-state packet always writes four aligned draws at once, because the
table memory has no write mask. To change one draw, the source writes the whole word with the
other three entries unchanged.

The block may hold a configuration beat with ``in_ready`` low until there is room for it, and it
never reorders packets among themselves.

Draw state
~~~~~~~~~~

The draw-state table holds a 16-bit entry for each of the 1,024 draw IDs.

======  =========  ==========================================================
bits    field      meaning
======  =========  ==========================================================
0       coarse     the draw is shaded at the coarse 2x2 rate
1       blending   the draw blends, so its warps must stay in submission order
15:2    pipeline   pipeline index for dispatch, not interpreted here
======  =========  ==========================================================

Mode registers
~~~~~~~~~~~~~~

==========  =====  =======  ========================================================
register    width  reset    function
==========  =====  =======  ========================================================
draw_base   10     0        oldest live draw ID. It defines the rank key of every quad
==========  =====  =======  ========================================================

Warps
-----

A warp is eight slots and a header. Slot i is ``out_data[96*i+95:96*i]``.

=======  ==========  ===============================================================
bits     field       meaning
=======  ==========  ===============================================================
0        valid       the slot carries a quad or a merged block
1        coarse      the slot is a coarse slot
9:2      position    fine slot: quad index 0 to 255. Coarse slot: block index 0 to 63
13:10    coverage    fine slot: the quad's coverage. Coarse slot: bit j set when quad j
                     of the block is merged
93:14    triangles   field j is ``bits[20*j+33:20*j+14]``. Fine slot: triangle ID of
                     pixel j as received, covered or not. Coarse slot: triangle ID of
                     pixel 0 of quad j of the block when that quad is merged, else 0
94       mixed       fine slot: the quad is mixed (from release 1.2, 0 in release 1.1).
                     Coarse slot: 0
95       reserved    0
=======  ==========  ===============================================================

A slot that is not valid is all zeros. Valid slots fill a warp from slot 0 upwards, with no gap.

The header gives ``out_draw`` (the draw ID of every slot in the warp), ``out_state`` (that draw's
draw-state entry, as seen by the tile) and ``out_last`` (the last warp of the tile).

Forming slots
~~~~~~~~~~~~~

Every covered quad of a draw whose coarse bit is 0 becomes a fine slot. For a draw whose coarse
bit is 1, the quads of each 4x4 block that are fully covered (coverage 1111) and not mixed are
merged into one coarse slot, even when the block holds only one such quad. Partly covered and
mixed quads of a coarse draw become fine slots. Empty and dropped quads produce no slot.

Mixed quads
~~~~~~~~~~~

A quad is mixed when its covered pixels carry more than one draw ID. Only covered pixels count,
so a pixel whose coverage bit is 0 never makes a quad mixed, whatever its draw ID, and a quad
with one covered pixel is never mixed. The reserved input bits 127:124 play no part either, so
bit 124 of an input quad never sets the flag.

A mixed quad always leaves as a fine slot with bit 94 set, with its quad index, coverage and four
triangle IDs as for any fine slot. In a coarse draw it never merges, just like a partly covered
quad, so a coarse slot never carries the flag. Otherwise a mixed quad is treated like any other.
Its draw is that of its lowest covered pixel, and its pixels of other draws go out under that
draw. Its key, the order of its slot and the cutting of warps follow the rules of this page. The
flag lets dispatch send the quad down its per-pixel path.

Example. Draw 5 is coarse. Quad 4k+1 of block k is fully covered, pixels 0 and 1 carry draw 5 and
triangle A, and pixels 2 and 3 carry draw 7 and triangle B. The quad belongs to draw 5 and is
mixed, so it leaves as a fine slot with coverage 1111, triangles A, A, B and B, and bit 94 set.
If quads 4k, 4k+2 and 4k+3 are fully covered quads of draw 5 that are not mixed, they merge into
a coarse slot for block k with coverage 1101. That slot comes first, since its lowest quad index
is 4k.

Order of slots and warps
~~~~~~~~~~~~~~~~~~~~~~~~

Within a tile, slots are ordered by the rank of their draw, then by their lowest quad index. The
lowest quad index of a coarse slot is that of its first merged quad. Slots are then cut into warps:
a warp takes up to eight consecutive slots of one draw, and a new warp starts when eight slots are
full or the draw changes. The last warp of a tile has ``out_last`` set. A tile with no slot at all
sends exactly one warp with ``out_last`` set, ``out_draw`` 0, ``out_state`` 0 and every slot
invalid. Warps of one tile all leave before any warp of the next tile.

Example. A tile with ``draw_base`` 4 has covered quads of draw 6 at quads 20 and 200, and of draw 5
at quads 0 to 11, all fully covered, and draw 5 is coarse. The draw-5 quads merge into coarse slots
for blocks 0, 1 and 2, so the first warp has ``out_draw`` 5 and three coarse slots (positions 0,
1, 2, coverage 1111 each). The second warp has ``out_draw`` 6, fine slots for quads 20 and 200 and
``out_last`` set.

Reset
-----

``rst_n`` is asserted low asynchronously and released synchronously inside the block. It must
stay low for at least 4 rising edges of a running ``gpu_clk``. A reset clears every tile and warp
in flight, the configuration queue and ``draw_base``, and then clears the whole draw-state table
to 0, one word a cycle, before the first beat is taken. The outputs behave as follows.

=====================  ======================================  ======================================
port                   while ``rst_n`` is low                  after ``rst_n`` rises
=====================  ======================================  ======================================
``in_ready``           low as soon as ``rst_n`` falls, with    low while the table is cleared, then
                       no clock edge needed                    high from exactly the 261st rising
                                                               edge after the release
``out_valid``          low as soon as ``rst_n`` falls, with    low until the first warp of a tile
                       no clock edge needed                    taken after the reset
``out_data``,          not specified                           not specified while ``out_valid`` is
``out_draw``,                                                  low. They are not reset and can be
``out_state``,                                                 unknown in a four-state simulation
``out_last``
``scan_out``           not specified                           not specified
=====================  ======================================  ======================================

``in_valid``, ``in_cfg``, ``in_last``, ``in_data`` and ``out_ready`` are ignored in reset, since
neither handshake can complete. The release counts from the first rising edge after ``rst_n``
rises. The synchronizer lets go at the second edge, the logic reset ends at the third, and the
table clear takes the next 256 cycles. For example, in the testbench ``rst_n`` rises between
edges 8 and 9 of the run and ``in_ready`` is first high after edge 269.

The ports fall with ``rst_n`` because ``rst_n`` clears the reset synchronizer directly and its
output gates ``in_ready`` and ``out_valid``. In a zero-delay simulation they fall in the same time
step as ``rst_n``. In the chip they fall within one ``gpu_clk`` period less the neighbour's port
budget, so the neighbour sees them low at its second edge after ``rst_n`` falls and at every edge
after that. At the first edge it may see either value, because ``rst_n`` can fall at any time.

======================================================  ==============================================
beat or warp when ``rst_n`` falls                       outcome
======================================================  ==============================================
beats that moved before ``rst_n`` fell                  lost with the tile in progress and every tile
                                                        inside. Packets are undone, since the table
                                                        and ``draw_base`` are cleared
beat on offer, not yet moved                            not taken. The source can keep offering it
                                                        through the reset, and it moves at the first
                                                        edge with ``in_ready`` high, as the first beat
                                                        of a new tile or as a packet
beat that the HSR unit saw move at the first edge       lost, like the tile in progress
after the fall (chip only)
warps that moved before ``rst_n`` fell                  delivered and valid
warp on offer, not yet taken                            lost. ``out_valid`` falls without a transfer
warp that dispatch saw move at the first edge after     not to be relied on. Dispatch must treat it as
the fall (chip only)                                    lost or drop it with its own reset
======================================================  ==============================================

After reset, the first quad beat taken starts a new tile, whatever its position was in the
source's own count, and ``draw_base`` is 0.

Back-pressure
-------------

Dispatch may hold ``out_ready`` low for any number of cycles, and may change it in every cycle.
No warp is lost or sent twice. When ``out_ready`` stays low, the block fills up and then holds
``in_ready`` low. The warp stream does not depend on the timing of either handshake.

Throughput and latency
----------------------

With eight sort lanes, no bank conflicts and ``out_ready`` held high, full tiles (64 beats) that
make at most 63 warps each can be sent back to back at one tile in at most 106 cycles on average,
and the first warp of each leaves at most 128 cycles after the tile's last input beat was
accepted. A source can count a tile's warps from its quads and the draw states that it has sent,
by the rules under Order of slots and warps. Where the new draws start in the sorted order does
not matter. The workload runs at 98 cycles a tile on average, with its first warps at most 110
cycles after the last beat, and tiles of 55 to 60 warps with many new draws in their early
groups at up to 97 and 124 cycles. Warps leave one a cycle, so a tile that makes more warps can
take longer, and its first warp and the next tile can come later. A shorter tile has no latency
limit. It is padded for 64 - n cycles before it is sorted and then waits behind the tile before
it, so its first warp can leave well over 128 cycles after its last beat. These figures are for
eight lanes. At fewer lanes a tile takes about 768/lanes cycles and the first warp has no limit
(see Sizing in :doc:`spec`). With bank conflicts a tile can take up to about 768 cycles. Bank conflicts change
only the timing, never the warp stream.

Where requests meet
-------------------

At the ports every outcome follows from the order of the input stream and the warp stream alone.

====================================================  ==================================================
case                                                  outcome
====================================================  ==================================================
draw-state packet and a tile that reads the same      a tile sees the entry as written by every packet
entry                                                 ahead of it in the stream and by none after it,
                                                      however far the earlier tiles still are from
                                                      leaving
two draw-state packets to one word                    applied in stream order, so the later one wins.
                                                      A tile between them sees the first
``draw_base`` packet against tiles in flight          ranks change from the next tile on. Tiles already
                                                      inside keep their order
packet inside a tile                                  ends the tile first, then applies as between tiles
reset against a beat or a warp                        see Reset
``out_ready`` against the output register             see Handshakes
quad with several draws                               the draw of its lowest covered pixel. Bit 94 is
                                                      set when its covered pixels carry several draws
quads of one block, coarse draw                       merged into one coarse slot where fully covered
                                                      and not mixed, fine slots otherwise
draw equal to ``draw_base - 1``                       dropped, as it is outside the window
====================================================  ==================================================

Inside the block several units share memories and the single draw-state port. The outcomes below
change only when things happen, never the warp stream, and the RTL asserts the rules marked as
such. A testbench at the ports needs them only to understand stalls.

==========================  ===================================  ===============================================
resource                    requests that meet                   outcome and order
==========================  ===================================  ===============================================
draw-state table (one       a packet's word write and a          never in one cycle. A write becomes due once
single-port macro)          compactor read, same word or not     every tile started before its packet has made
                                                                 its last table read, and while it is due the
                                                                 compactor's reads are held, so the write goes
                                                                 first. Due writes go out one a cycle in stream
                                                                 order. The next tile may read in the cycle
                                                                 after the last write and gets the new word.
                                                                 The last read of the tile before comes at least
                                                                 one cycle ahead of the write and gets the old
                                                                 word (asserted)
draw-state table            clear after reset and reads          every read is held during the 256-cycle clear,
                                                                 and no tile is in the block then
fence queue (four words)    a fifth queued word                  the packet waits in the writer, no tile starts
                                                                 behind it, and ``in_ready`` falls once the
                                                                 input buffer is full
descriptor banks, write     two sort lanes of one group whose    the lowest lane is written first, one lane a
port                        destinations share a bank            bank a cycle, and the sorter stalls for the rest
descriptor banks, read      pass 2 of the sorter (half A) and    never in one cycle. Pass 2 of tile N+1 starts
port                        the gather (half B)                  only after the gather of tile N has issued its
                                                                 last descriptor read (asserted)
descriptor banks, read and  a read and a write of one bank       allowed, since the ports are separate. They are
write in one cycle                                               always in different halves, so never one word
                                                                 (asserted)
record banks, write         the four quads of a beat             always four different banks, so a write never
                                                                 waits
record banks, read          two gather lanes of one group        the lowest lane first, the others in later
                            whose quads share a bank             waves. If the output holds, the waves in flight
                                                                 are dropped and read again
record banks, read and      writer and gather in one bank        allowed, separate ports. The two always use
write in one cycle                                               different slots, so never one word (asserted)
record slots (two)          a third tile                         it starts only when the gather has read the
                                                                 last record of the oldest tile. Until then the
                                                                 input buffer fills and ``in_ready`` falls
tile end against a running  a tile finished while the sorter is  it waits, and tiles are sorted in the order they
sort                        busy                                 arrived. Pass 1 of a tile can overlap the
                                                                 gather of the tile before. Its keys are never
                                                                 overwritten before pass 1 has read them
                                                                 (asserted)
==========================  ===================================  ===============================================
