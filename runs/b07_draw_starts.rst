Run b07: groups that start three to eight new draws
===================================================

Full tiles without bank conflicts whose sorted groups of eight start many new draws ran slower
than tiles of more warps. With eight new draws in groups 0, 8, 16 and 24 (60 warps a tile), the
first warp of the second tile after an idle block left 154 cycles after its last beat and tiles
came 115 cycles apart, against limits of 128 and 106. Tiles of two new draws in every group make
63 warps and ran at 91 and 124. This run found the lost cycles in the simulator, on scratch copies
of the RTL, and kept the changes that commit 633125f holds. Figures are from the simulator at
eight lanes with ``out_ready`` high unless a lane count is named. The scratch cases, the monitors
that printed each cycle's state and the scripts that ran them are not committed.

Cause
-----

A trace of the eight-draw case showed a stretch of eight groups, which makes 15 warps, taking 23
cycles. The compactor took the gather's offered group only once all its draw starts were read,
one a cycle, and read starts only from the offered group and the gather's group register. The
first start of the group of eight was read a cycle before the group was offered, so the group
stood in the offered register while its other seven starts were read, and the compactor's group
register stood empty for six cycles. While the group's eight segments then went out one a cycle,
the gather's output held, the waves that landed were rejected and replayed, and its group
register stood empty for two cycles after the hold.

Fix
---

* The offered group is taken once its first start is read. Its other starts are read from the
  compactor's group register, one a cycle, while its segments leave one a cycle, and the group
  register takes the next group only when all its starts are read. Reads stay in stream order.
* The compactor tells the gather when it expects to take the offered group within two cycles
  (``take_soon``): at most three segments left, at most three starts left to read, or one if the
  offered group has not been looked at yet, and no warp waiting at the fence. During a hold the
  gather issues waves only then, so they land as the group leaves.
* The gather's descriptor queue holds 16 groups instead of 8. The first warp of the second tile
  after an idle block waits for pass 2 of that tile, which starts when the gather has read the
  first tile's last descriptors. With 8 entries that came after the compactor had taken 24 of the
  32 groups, so tiles with many warps in their early groups still missed 128 (132 at most in the
  sweep below); with 16 entries it comes after 16 groups.

==========================================  ==============  ==============  =============
RTL                                         eight new       four new        workload
                                            draws, every    draws, every    (94 tiles)
                                            eighth group    fourth group
==========================================  ==============  ==============  =============
6c701c3                                     115.0 / 154     112.0 / 147     103 / 154
scratch: take after the first start,        97.0 / 130      100.0 / 133     not run
reads from the group register, waves
during a hold on ``take_soon``
scratch: ``take_soon`` also when the        91.0 / 124      89.4 / 121      not run
offered group is still to be looked at
633125f: and 16 descriptor groups           89.9 / 109      89.0 / 109      98 / 110
==========================================  ==============  ==============  =============

Each entry is the tile rate over tiles 4 to 29 of 30 equal tiles and the largest first-warp
latency, in cycles, and for the workload its two FIGURE lines. The workload now ends with 20 such
tiles (6 of eight new draws in every eighth group, 6 of four in every fourth, 4 of three in two
groups of six and 4 of five in two of ten, on one set of state words that makes half the draws
coarse), so on 6c701c3 its first_warp_cycles of 154 fails the goal of 128. Every run of
``make sim`` passes on 633125f.

A first version of the test was a bench case of four stretches of such tiles, with a new case
record that made the testbench itself fail a stretch over 128 or 106 (on 6c701c3: first warps
154, 147, 127 and 131, tile rates 115.0, 112.0, 92.5 and 102.3; on 633125f: 109 and 88.3 to
89.2). The sign-off's lock holds the testbench as it is, and the first sign-off of this RTL failed
the lock on it, and its design check on the thirteenth bench run. That case and the record were
taken out again (3c879ee), and the workload's FIGURE lines and the goals are the test.

Rejected waves, which are record reads spent for nothing, fell on the workload from 509 of 3,745
waves to 420 of 3,553. Under random ``out_ready`` (``test=ready_random``) they went from 51 of
717 to 55 of 724. A trial without the fence term in ``take_soon`` read 102 of 818 there, which is
why the term is in.

Sweep of tiles up to 63 warps
-----------------------------

The interface now holds the limits for every full tile without bank conflicts that makes at most
63 warps. The sweep ran 12 equal tiles a case on 633125f, with ranks that are multiples of 32 and
rise with the quad index, so no phase has a bank conflict:

========================================================  =====  ===========  =============
tiles                                                     cases  warps         worst rate /
                                                                               first warp
========================================================  =====  ===========  =============
random starts, spread or in clusters of 2 to 8 in up to    24     10 to 46      86.7 / 112
6 groups, fine, coarse or half coarse
random, 55 to 59 warps, many starts in some groups        32     55 to 59      97.0 / 124
31 one-quad draws and a draw over the rest (x_a1)         1      60            96.7 / 123
a start every 3, 5, 6 or 7 quads                          4      36 to 51      96.1 / 122
========================================================  =====  ===========  =============

With 8 descriptor groups the second row gave up to 99.0 and 132. The first warp of the second
tile grows by about a cycle for each warp in the first 16 sorted groups of the tile before it. A
tile of at most 63 warps holds at most 47 of them there, since its last 128 quads make at least
16, and x_a1 holds 43, so the estimate for the worst tile is about 127 cycles. That is an
estimate, not a measurement: no tile with more than 43 warps in its first 16 groups was found
among the ones that the family above allows, and tiles with other rank layouts were not swept.

Tile rates at four to eight lanes
---------------------------------

``SORT_LANES`` was set by a ``defparam`` in a scratch file. One draw a tile is the baseline.

=====  ====================  ====================  ====================  ===========
lanes  eight new draws,      four new draws,       31 one-quad draws     one draw
       every eighth group    every fourth group    (x_a1)
=====  ====================  ====================  ====================  ===========
8      89.9 (115.0)          89.0 (112.0)          96.7 (115.0)          83.2
7      97.5 (115.0)          95.6 (110.0)          103.0 (120.0)         89.8
6      108.0 (132.0)         103.8 (130.0)         112.0 (127.0)         98.0
5      122.0 (149.0)         120.0 (143.0)         129.0 (139.0)         116.0
4      144.0 (174.0)         144.0 (183.0)         150.0 (162.0)         140.0
=====  ====================  ====================  ====================  ===========

Figures in brackets are those of 6c701c3. At four and five lanes x_a1 and the one-draw case fail
the bench's rate rule, as every run with long stretches of full warps does there (run b04), and
their figures are printed all the same. The bench's own runs but the two random ones were run at
four to seven lanes too: at six and seven lanes all of them pass, and at four and five lanes the
workload, ``test=conflicts``, ``test=back_to_back`` and ``test=reset`` fail on the rate rule
alone, with the same errors as on 6c701c3.

The specification's Sizing table comes from this run: 30 tiles a case of 1, 16 or 32 draws on
aligned groups, fine or coarse, each with its draws in quad order, in reversed order and in ten
random orders, at each lane count. On that input the order of the draws changes only when the
lower half of the record slot is released, so quad order and reversed order bound the rate. The
random orders gave 90.2 to 90.7 at eight lanes, inside 83.2 to 90.9.

Not done
--------

* The lane counts below eight were run only on the cases named here.
* The claim for every tile of at most 63 warps rests on the sweep and the estimate above.
