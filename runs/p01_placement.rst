p01, p02: placement on the designed floorplan
=============================================

Both runs use the floorplan of the specification at 62% starting utilization, with the core
computed from the synthesized area: 253.8 x 125.8 um (die 255.96 x 127.98 um), larger than the
first estimate of 220 x 110 um because cells with scan flops take 13,335 um2 instead of 9,000.
Placement is timing-driven at SS with the derates, followed by repair and legal placement.

p01 (scratch) missed by 141 ps on ``u_compactor.entry_head`` to the warp register, the same path
that synthesis had flagged. The compactor was split into a slot former of two stages with
one-hot ranks and registered rotation selects before p02.

p02 placed 112,734 instances at 72% utilization in 47 s on 8 threads. Its worst paths::

    Startpoint: u_sorter.u_prefix.u_local.chunk[1].stored[56]$_DFF_P_
    Endpoint: u_sorter.u_prefix.u_group.chunk[1].stored[63]$_DFF_P_
             -35.73   slack (VIOLATED)
    Startpoint: u_sorter.state[1]$_DFFE_PP_
    Endpoint: u_sorter.u_prefix.u_local.chunk[6].stored[223]$_DFF_P_
             -10.46   slack (VIOLATED)
    Startpoint: u_writer.skid_count[1]$_DFF_P_
    Endpoint: u_writer.u_key_row.chunk[1].stored[41]$_DFF_P_
              -8.63   slack (VIOLATED)

======================  ======  ======
figure                  p01     p02
======================  ======  ======
WNS at SS (ps)          -141    -35.7
TNS at SS (ps)          n/a     -84
failing endpoints       n/a     18
======================  ======  ======

The remaining miss is in the prefix-sum stage of the sorter, whose group adder sits one level
too deep. It is within the 5% target of this stage and is listed in ``signoff/pending``. The
global-route estimate leaves 94 edges over capacity by 95 tracks, all with free tracks on other
layers, around the gather hub between the record rows. The floorplan check passes all ten items
on the placed DEF, and the placed netlist with scan stitched proves equal to the RTL.

Hold, the clock tree and routing were not run in this record.
