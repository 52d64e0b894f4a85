Run b06: the cycles around groups of two and three draws, and the tile rates at four to eight lanes
===================================================================================================

Run b05 found where tiles whose sorted groups start two new draws lose their cycles, and judged
that only more storage between the gather and the compactor would bring them within the goals.
This run took the losses one at a time in the simulator, on scratch copies of the RTL, and kept
the changes that commits 178bd89, 2b3d268, 5e929e8 and 9d9966b hold. All figures are from the
simulator at eight lanes unless a lane count is named, with ``out_ready`` high. The case of two
draws a group is b05's: 30 equal full tiles of ranks 33g and 33g+32 for g = 0 to 30, fine
(``x_two``) or with coarse draws (``x_two_c``). The cases, the monitors that printed the cycle of
each transfer and the scripts are scratch files and are not committed.

Steps
-----

=================================================  ===================  ======================
RTL                                                workload:            two draws a group:
                                                   tile_cycles /        tile rate /
                                                   first_warp_cycles    first warp
=================================================  ===================  ======================
c321851 (the layout of runs r16 and r17)           116 / 157            122.8 / 155
178bd89: stored record with the quad's draw,       112 / 144            114.6 / 142
record reads without the register beside the
macros
2b3d268: a tile starts in a slot whose lower half  108 / 144            106.0 / 142
is read
scratch: a group whose head starts a new draw is   105 / 142            94.0 / 129
taken in the cycle that reads its last start
scratch: the same for any group whose first start  101 / 129            94.0 / 129
was read before
scratch: and pass 2 from the cycle of              100 / 128            93.0 / 128
``descriptors_released``
5e929e8: and the hand-off with the last writes in  100 / 124            91.0 / 124
the bank registers, and the gather's descriptors
from the macros
9d9966b: registers that load only with data        100 / 124            91.0 / 124
=================================================  ===================  ======================

``test=conflicts`` read 199 on c321851 and 198, 198, 196 and 196 on the committed steps. Every bench run passed
on each committed step, and so did the bench's main runs at six and seven lanes. At four and five
lanes the runs whose tiles have long runs of full warps fail the bench's rate rule, which expects
about one full warp a cycle as eight lanes give; the RTL of c321851 fails the same runs there in the
same way, and no other error was printed.

What each step took away
------------------------

* Record reads. A record wave landed three cycles after its issue, through the register beside
  each record macro. The writer now stores the quad's draw in bits 29:20, and the gather's
  crossbar takes the macros' outputs, so a wave lands at the second edge. A wave dropped because
  the group register could not move now leaves it empty a cycle less. The stored records' constant
  fields and the capture registers took about 1,550 flops out of synthesis (22,160 to 20,613
  registers with the next step).
* The record slot. The writer waited for the gather's last record read before a tile's first
  beat. It now waits only for the slot's lower half, and for the whole slot before beat 32. With
  the sorted order following the quad order, the writer then follows the gather through the slot.
* The take. A monitor of the compactor showed its group register empty in the cycle after each
  two-draw group: the offered group's second start was read only then. A group is now taken in
  the cycle that reads its last start if an earlier start was read before. The first version
  allowed this only where the head segment started a new draw; the three-draw tiles, whose head
  segment goes on from the group before, then still lost two cycles in five.
* Pass 2 and the hand-off. Pass 2 started a cycle after ``descriptors_released``, and the tile
  went to the gather a cycle after its last pass-2 writes. The gather's descriptor reads now land
  from the macros too.

On the last step's RTL the workload's last 32 tiles run at 91 cycles a tile (two draws a group)
and at 88 and 91 alternately (three draws, the first going on), and the second tile of each set
sends its first warp 124 cycles (two draws) or 122 cycles (three draws) after its last beat. Its
other tiles send their first warps at most 109 cycles after their last beats.

Trials that were not kept
-------------------------

* On 2b3d268's writer and the record reads of c321851, a cap on the gather's issue of waves that
  complete a group (group register, output register and such waves in flight together below 2,
  3 or 4) gave 130, 113 and 118 cycles a tile on the case and 134, 116 and 117 on the workload,
  against 118 and 114 without it.
* Table reads that never wait (the scratch trial of run b05, right only because the case's entries
  are 0), with the half-slot release on the record reads of c321851: 102 cycles a tile and a first
  warp of 138 on the case. It showed that the first warp was then held by pass 2's wait for half
  B, which the later steps shortened.

Tile rates at four to eight lanes
---------------------------------

Each case of run b04 (30 full tiles back to back, 1, 16 or 32 draws a tile on aligned groups, fine
or coarse, and the mix of 32 draws with a fifth of the quads partly covered) ran on the RTL of
9d9966b with ``SORT_LANES`` set by a ``defparam`` in a scratch file. The intervals between last
warps no longer alternate exactly for 16 and 32 draws, so the tile rate is the bench's own mean
over tiles 4 to 29.

=====  ===================  ===================  =============  ==============================
lanes  one draw             16 and 32 draws      mix            first warp after the last beat
=====  ===================  ===================  =============  ==============================
8      83.2 (76 and 91)     90.4 to 90.5         90.4           109 to 112
7      89.8 (86 and 94)     98.0                 102.4          129 to 132
6      98.0                 106.9 to 107.2       109.6          153 to 157
5      116.0                120.4 to 120.5       121.0          189 to 194
4      140.0                140.0                140.0          238 to 244
=====  ===================  ===================  =============  ==============================

The first-warp range is over the six plain cases; the mix gives 109, 129, 153, 189 and 238. The
one-fine-draw runs at four and five lanes fail the bench's rate rule as in run b04, and their
figures are printed all the same.

The case of two draws a group, aligned for eight lanes, gives at eight to four lanes 91, 118, 125,
152 and 140 cycles a tile (fine) and 91, 101, 116, 143 and 140 (coarse), with first warps at
124, 161, 180, 225 and 237 (fine) and 124, 144, 171, 216 and 237 (coarse). On the RTL of c321851
the same case gave 122.8, 140, 164, 158 and 141 cycles with first warps at 155, 187, 223, 235
and 240.

Power
-----

The sign-off's power check (``signoff run ... --only bench,placement,power,goals``, each on a
layout built alone in a scratch checkout) read 259.52 mW on the layout of the RTL of 2b3d268 and
259.24 mW on that of 5e929e8, against the goal of 258.9, with cell areas of 15,555 and
15,630 um2. Its activity gave the output register, the skid and the sorter's first stage the
full clock rate: they loaded every cycle, warp or not. With their enables refined (9d9966b) the
check read 256.67 mW and 15,530 um2. The clock tree stage of that layout ended at -4.1 ps, on
the path from the reset synchronizer to ``out_valid``, where the layout of 5e929e8 had ended it at
+20.8 ps; they routed at +24.2 and +17.1 ps. A first partial run on that RTL had started while the same
checkout was still building its layout, read a layout of the step before, and was discarded.
