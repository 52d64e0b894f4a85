Run b05: sorted groups of two and three draws
=============================================

Tiles whose sorted groups start two new draws run slower than the throughput and latency goals
allow. This run measured how much, found where the cycles go, and measured in the simulator what
the block would need to meet the goals on such tiles. All of it is on the RTL of ee55cb8 (release
1.2 as laid out in run r16), at eight lanes, with ``out_ready`` high and input offered every
cycle. The cases, the monitors and the changed RTL of the trials below were scratch files and are
not committed. The workload tiles that came out of it are committed (19d0232).

The case
--------

30 equal full tiles back to back after reset, with no packet, so every draw is fine and
``draw_base`` is 0. Quads 8g to 8g+3 carry draw 33g and quads 8g+4 to 8g+7 draw 33g+32, for g = 0
to 30, and quads 248 to 255 draw 1022. No phase has a bank conflict. A tile makes 63 warps.

=============================  ===================  =========================================
RTL                            tile rate, cycles    first warp after the last beat, cycles
=============================  ===================  =========================================
ee55cb8 as laid out            118 and 128          155 (second tile)
=============================  ===================  =========================================

The bench's mean over 25 intervals is 122.8. The same stream with one draw on each aligned group
gives 76 and 110 cycles and 112.

Where the cycles go
-------------------

A group whose head segment starts a new draw goes on in two cycles, the head segment alone and
then the second segment. It makes two warps, and the output moves one warp a cycle, so two cycles
a group is the best that any compactor can do here. A monitor of the compactor and the gather over 60 cycles of
tile 2 showed two groups in every six cycles, not three:

* The compactor's group register stands empty one cycle in three, because the offered group
  still has a draw start whose table read has not been made (``offered_read`` low). Table reads go
  one a cycle from the offered group and the gather's group register, and each group needs two.
* When the compactor holds the gather's output register, the wave that lands next in the gather's
  group register is dropped, and the gather reads again from its oldest group. For the three
  cycles that takes, the gather's group register is empty, and the table reads have no group to
  look at.

Trials
------

Each trial changed the RTL in a scratch copy and ran the case above, the workload as it then was
(94 and 112) and ``test=conflicts`` (199).

==========================================================  ==============  ===========  ======
trial                                                       case, bench     workload     bench
                                                            mean / first                 result
==========================================================  ==============  ===========  ======
issue of gather waves only while waves in flight and a      121.8 / 153 to  94 to 97 /   pass
full group register stay below the moves of the last four   122.8 / 155     112 to 119
cycles, three settings (``test=conflicts`` 200 to 242)
gather queue of 16 or 32 descriptor groups                  121.9 / 131     94 / 112     pass
                                                            and 133
table reads never waited for: the compactor takes a group   112.6 / 138     94 / 112     pass
before its reads, and stage 2 never waits for an entry
(right only because every entry of the case is 0)
the same, and a gather queue of 16 or 32 descriptor groups  111.9 / 122,    94 / 112     pass
                                                            111.5 / 112
the same reads, and a first-in first-out queue of 2, 4, 8   106.5 / 131,    not run      fail
or 32 whole groups between the gather and the compactor     104.4 / 127,
                                                            100.2 / 119,
                                                            92.3 / 113
==========================================================  ==============  ===========  ======

The queue trials failed the bench with 8 to 10 wrong warps, because the compactor's read-ahead
does not know the queue. Their cycle counts are those of the warps that came out, and serve only
as a bound.

What follows
------------

A tile of 63 warps keeps the output busy for at least 63 cycles, so the compactor takes two cycles
a group whatever it does. The gather then keeps the record slot until its last record read and
half B until its last descriptor read, both at the compactor's pace, and the next tile waits for
them: the writer for the record slot, pass 2 for half B. Only storage between the gather and the
output shortens that. The trials put the tile rate within 106 only with table reads that never
wait and four more groups of records (104.4), and the first warp within 128 either with that or
with table reads that never wait and a gather queue of 16 descriptor groups (122). Four groups in
the compactor's lane format are about 3,300 flops, and eight more descriptor groups about 600,
against a cell area that already misses its goal by 241 um2 (run r16). So the RTL was not changed.
The workload now holds such tiles, and both goals are listed open with this cause.
