Run b03: tile rate and first-warp latency at four to eight lanes, before and after the pairing
==============================================================================================

Run b02 left tiles of 32 coarse draws slower than tiles of one draw at six lanes. This run
measured the RTL of f50eebe (release 1.2 as laid out in r15) and of the commit that sends every
pair in one cycle, at each lane count from four to eight, in the simulator. ``SORT_LANES`` was
set on the block's instance by a ``defparam`` in a scratch file, and the cases were made with the
model's ``Source`` class in scratch files. Neither is committed. Each case is 12 or 14 full tiles
of 64 beats, back to back, every beat offered and ``out_ready`` high. The bench prints the mean
tile time after its warm-up tiles and the largest first-warp latency, in cycles.

The cases:

* one draw a tile, fine or coarse, every quad fully covered;
* 16 draws a tile on two aligned groups of eight quads each, fine or coarse;
* 32 draws a tile on one aligned group each, fine or coarse;
* mix: 32 draws a tile on one aligned group each, each draw fine or coarse at random, and a fifth
  of the quads partly covered.

None of these cases has a bank conflict at any lane count.

Tile rate and first-warp latency, f50eebe and then the new pairing:

=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========
lanes  1 fine       1 coarse     16 fine      16 coarse    32 fine      32 coarse    mix
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========
8      91.1 / 112   91.1 / 115   91.1 / 112   91.1 / 113   91.1 / 112   91.1 / 112   90.6 / 112
       91.1 / 112   91.1 / 115   91.1 / 112   91.1 / 113   91.1 / 112   91.1 / 112   90.6 / 112
7      98.9 / 132   98.9 / 135   98.9 / 132   107.1 / 144  98.9 / 132   113.3 / 151  111.3 / 151
       98.9 / 132   98.9 / 135   98.9 / 132   98.9 / 133   98.9 / 132   98.9 / 132   105.0 / 134
6      108.2 / 156  108.2 / 160  108.2 / 156  118.7 / 172  108.2 / 156  122.7 / 175  119.0 / 175
       108.2 / 156  108.2 / 160  108.2 / 156  108.2 / 157  108.2 / 156  108.2 / 156  112.1 / 162
5      122.2 / 192  122.2 / 197  122.2 / 192  134.9 / 213  122.2 / 192  146.0 / 223  142.0 / 219
       122.2 / 192  122.2 / 197  122.2 / 192  122.2 / 194  122.2 / 192  122.2 / 192  122.9 / 192
4      140.9 / 241  140.9 / 247  140.9 / 241  140.9 / 243  140.9 / 241  140.9 / 241  140.9 / 241
       140.9 / 241  140.9 / 247  140.9 / 241  140.9 / 243  140.9 / 241  140.9 / 241  140.9 / 241
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========

With the new pairing, tiles of 16 and 32 draws run as tiles of one draw at every lane count.
Eight and four lanes divide the eight-quad groups, so no group holds two draws there and
nothing changes. In the mix at six lanes, 24 of 252 pairs took two cycles, the head segment
first, because the head segment made slots of its own (a partly covered quad of a coarse draw)
and the second segment's slots outnumbered those already in the warp. A tile of one draw with a
fifth of its quads partly covered runs at 107.7 cycles at six lanes, so the 112.1 of the mix
comes from those pairs.

Every run ended in BENCH PASS but the one-fine-draw runs at four and five lanes, where the bench's
rate rule, which expects about one full warp a cycle as eight lanes give, fails each tile
("32 full warps ending at quad 255 took 61 cycles" at four lanes, 50 at five). Their figures are
printed all the same and are the same before and after. The bench's own cases were run on the
new RTL at four to seven lanes too: at four and five lanes the workload, ``conflicts``,
``back_to_back``, ``reset`` and ``random`` seed 1 runs fail the same rule, with no other error; at
six and seven lanes all twelve runs pass.

Six further scratch cases of draws of 1 to 20 quads, not aligned, with a fifth of the quads partly
covered, passed at every lane count on the new RTL and ran faster than on f50eebe: 20 to 25 cycles
a tile at four lanes, 12 to 18 at five, 5 to 10 at six and seven, and 3 to 6 at eight.
