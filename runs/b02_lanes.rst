Run b02: tile rate and first-warp latency at four, six and eight lanes
======================================================================

The specification gave first-warp latencies for six and four lanes that were the plan's
estimates. We measured them on the RTL of cd8822b in the simulator, with the bench as it is and
``SORT_LANES`` set on the block's instance by a ``defparam`` in a scratch file, which is not
committed. The cases were made with the model's ``Source`` class: 14 full tiles of 64 beats,
back to back, every beat offered, ``out_ready`` high, and every draw on whole aligned groups of
eight quads, so no phase has a bank conflict at any of the three lane counts. The bench prints
the mean tile time after its warm-up tiles and the largest first-warp latency, in cycles.

=====  =========  ============  ============  ============  ============  ============
lanes  figure     1 fine draw   1 coarse      16 fine       32 fine       32 coarse
=====  =========  ============  ============  ============  ============  ============
8      tile       91.1          91.1          91.1          91.1          91.1
8      first      112           115           112           112           112
6      tile       108.2         108.2         108.2         108.2         122.7
6      first      156           160           156           156           175
4      tile       140.9         140.9         140.9         140.9         140.9
4      first      241           247           241           241           241
=====  =========  ============  ============  ============  ============  ============

Every run ended in BENCH PASS but one: at four lanes with one fine draw, the bench's rate rule,
which expects about one full warp a cycle as eight lanes give, failed each tile ("32 full warps
ending at quad 255 took 61 cycles"). The figures of that run are printed all the same. At six
lanes, tiles of 32 coarse draws stay slower than tiles of one draw, because a group whose two
draws include a coarse one still sends its segments one a cycle (see the output notes,
Compactor pipeline). Five and seven lanes were not measured.
