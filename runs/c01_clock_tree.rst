c01: first clock tree
=====================

The trunk leaves the root at the southwest corner on M7 and M6, reaches a distribution point near
the centre, and an H-tree then feeds 16 cluster buffers. At SS with the derates the cluster
inputs see 272 to 276 ps (a spread of 4.7 ps), so the trunk itself is balanced. The leaf trees
under the 908 clock gates are the problem::

    rise -> rise
     266.45  network latency u_writer.key_write$_DFF_P_/CLK
             506.90  network latency u_gather.lane_record[4].u_record.chunk[1].stored[56]$_DFF_P_/CLK
     266.45  506.90  latency
             240.45  skew

=============================  =======  =====
figure                         c01      limit
=============================  =======  =====
insertion, largest (ps)        507      380
skew (ps)                      240      60
trunk at the cluster inputs    275      n/a
setup WNS after the tree (ps)  +16.9    0
=============================  =======  =====

Each clock gate drives 16 to 40 flops, and the tree builder gives each of them two or three
buffer levels below the gate, which adds up to 230 ps to the 275 ps of the trunk. The first
trunk also spends 275 ps before any leaf. Clock inverters as trunk repeaters gained 8 ps but
broke the 45 ps slew cap, so the trunk stays on BUFx24. The next run must shorten the trunk and
keep each gate's flops together, so that one level of buffering under each gate is enough.
