Run b04: tile rates at four to eight lanes over whole alternations
==================================================================

The specification's Sizing table gave tile rates from run b03, whose cases held 12 or 14 tiles.
In steady state the tiles' last warps leave at two alternating intervals, so a mean over an odd
number of intervals, as b03 took it, falls between the two. This run measured the RTL of ee55cb8
(release 1.2 as laid out in run r16; the RTL is unchanged since) in the simulator, at each lane
count from four to eight, and took the tile rate as ``tile_cycles`` is defined in Verification,
Figures: the mean time between the last warps of consecutive tiles, the first four tiles left
out, here over a whole number of the alternations.

``SORT_LANES`` was set on the block's instance by a ``defparam`` in a scratch file, and a
scratch monitor printed the cycle of every ``out_last`` transfer. The cases were made with the
model's ``Source`` class in a scratch file. None of these is committed. Each case is 30 full tiles
of 64 beats, back to back, every beat offered and ``out_ready`` high, without bank conflicts:

* one draw a tile, fine or coarse, every quad fully covered;
* 16 draws a tile on two aligned groups of eight quads each, fine or coarse;
* 32 draws a tile on one aligned group each, fine or coarse;
* mix: 32 draws a tile on one aligned group each, each draw fine or coarse at random, and a fifth
  of the quads partly covered.

From tile 4 on, the last warps of the six plain cases leave at the same two alternating
intervals at each lane count. The tile rate is their mean over tiles 4 to 28 (12 alternations).
The bench's own mean over tiles 4 to 29, an odd number of intervals, is given beside it, and
the first-warp latency is the range, over the six cases, of the largest latency of each.

=====  =================  =============  ========================  ============================
lanes  intervals, cycles  tile rate      bench mean, 25 intervals  first warp after the last beat
=====  =================  =============  ========================  ============================
8      76 and 110         93             92.3                      112 to 115
7      86 and 115         100.5          99.9                      132 to 135
6      98 and 121         109.5          109.0                     156 to 160
5      116 and 130        123            122.7                     192 to 197
4      140 and 142        141            141.0                     241 to 247
=====  =================  =============  ========================  ============================

The mix case does not alternate exactly at five to seven lanes. Over 24 intervals it gives 93.0,
106.2,  112.7, 123.7 and   141.0          cycles                    at eight to four lanes, and first-warp latencies of 112,
138, 158, 192 and 241.

Every run ended in BENCH PASS but the one-fine-draw runs at four and five lanes, where the bench's
rate rule, which expects about one full warp a cycle as eight lanes give, fails each tile, as in
run b03. Their figures are printed all the same.
