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

Both streams use a valid/ready handshake. A beat or a warp moves at a rising edge of ``gpu_clk``
at which valid and ready are both high. A valid source holds its data and valid until the
transfer. ``in_ready`` and ``out_valid`` are driven from registers, gated only by the reset, so
neither depends on valid or ready from outside in the same cycle.

Input beats
-----------

A beat with ``in_cfg`` low carries four quads. Quad j (0 to 3) is ``in_data[128*j+127:128*j]``,
and its 128-bit record has these fields.

=========  ========  ======================================================
bits       field     meaning
=========  ========  ======================================================
30p+19:30p triangle  triangle ID of pixel p (p = 0 to 3), 20 bits
30p+29:30p+20 draw   draw ID of pixel p, 10 bits
123:120    coverage  bit p set when pixel p is covered
127:124    reserved  ignored, and not sent on
=========  ========  ======================================================

Pixels of a quad are numbered in raster order (0 top left, 1 top right, 2 bottom left,
3 bottom right). Beat k of a tile (k = 0 to 63) carries the four quads of 4x4-pixel block k in
Morton order, so quad index 4k+j is quad j of block k.

Draw of a quad
~~~~~~~~~~~~~~

The HSR unit sends quads whose covered pixels all belong to one draw. The draw of a quad is the
draw ID of its lowest covered pixel. This also defines the result for a quad that breaks the
rule: its pixels all go out under that draw, and the other draw IDs are dropped. A quad whose
coverage is zero is empty. It is stored but never sent on.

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
  quads. The block pads four quads per cycle and holds ``in_ready`` low meanwhile, except that
  a beat taken in the cycle after ``in_last`` waits in the input buffer until padding is done.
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
other   none                 accepted and ignored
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
                     pixel j as received, covered or not. Coarse slot: triangle ID of pixel 0 of quad j of the block
                     when that quad is merged, else 0
95:94    reserved    0
=======  ==========  ===============================================================

A slot that is not valid is all zeros. Valid slots fill a warp from slot 0 upwards, with no gap.

The header gives ``out_draw`` (the draw ID of every slot in the warp), ``out_state`` (that draw's
draw-state entry, as seen by the tile) and ``out_last`` (the last warp of the tile).

Forming slots
~~~~~~~~~~~~~

Every covered quad of a draw whose coarse bit is 0 becomes a fine slot. For a draw whose coarse
bit is 1, the fully covered quads (coverage 1111) of each 4x4 block are merged into one coarse
slot, even when the block holds only one such quad. Partly covered quads of a coarse draw become
fine slots. Empty and dropped quads produce no slot.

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
stay low for at least 4 cycles of ``gpu_clk`` with the clock running. A reset clears every tile
and warp in flight, the configuration queue and ``draw_base``, and then clears the whole
draw-state table to 0. While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low from the
moment it is asserted, without waiting for a clock edge. After ``rst_n`` rises, ``in_ready``
stays low for at most 300 cycles while the draw-state table is cleared, and then rises. The first
beat offered in the first cycle with ``in_ready`` high is accepted. ``out_valid`` stays low until
a warp is ready.

A beat that the source was offering when reset came is not accepted. A warp that was offered but
not taken is lost.

Back-pressure
-------------

Dispatch may hold ``out_ready`` low for any number of cycles, and may change it in every cycle.
No warp is lost or sent twice. When ``out_ready`` stays low, the block fills up and then holds
``in_ready`` low. The warp stream does not depend on the timing of either handshake.

Throughput and latency
----------------------

With eight sort lanes, no bank conflicts and ``out_ready`` held high, tiles can be sent back to
back at one tile in about 90 cycles on average, and the first warp of a tile leaves at most 128
cycles after the tile's last input beat was accepted. With bank conflicts a tile can take up to
about 768 cycles. Bank conflicts change only the timing, never the warp stream.

Where requests meet
-------------------

===============================================  ============================================
case                                             outcome
===============================================  ============================================
two sort lanes write one descriptor bank          the later lane is written in the next cycle,
in one cycle                                      and the sorter stalls. The result is unchanged
two gather lanes read one record bank             serialized in the same way, result unchanged
draw-state word write against a compactor read   a write ahead of a tile is applied before any
                                                  read for that tile. A write behind a tile waits
                                                  until that tile has left the compactor
configuration against tiles in flight            applied in stream order, as if every earlier
                                                  tile had left the block first
two configuration packets                        applied in stream order. A later write to the
                                                  same word wins
quad with several draws                          the draw of its lowest covered pixel
quads of one draw and block, coarse draw          merged into one coarse slot where fully
                                                  covered, fine slots otherwise
draw equal to draw_base - 1                       dropped, as it is outside the window
===============================================  ============================================
