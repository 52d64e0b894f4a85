r03: routed layout of the frozen RTL, and its sign-off run
==========================================================

The flow ran on commit b7f546b, the first with the frozen RTL and outline, the scan-input hold
margin and the corner libraries read through ``load.tcl``. It routed with no router violation,
setup +10.1 ps at SS and hold +6.5 ps at FF on the flow's own extraction. ``signoff run -j 4`` was
then started on that layout, with other runs sharing the machine. It was stopped after 75 minutes,
once the checks below had printed and the causes of its two failures were fixed, because the
timing audit of the constraints (sdc, constrained, exceptions) was still at work on one core per
mode and the next layout needed the machine. drc, mutants, clocks, sdc, constrained, exceptions,
levels, goals, faults and record did not report on this layout::

    PASS  lock, placement, size, design, structure, grid, crossings, lvs, equiv, macros,
          coverage, parasitics, corners, rtl, power, ir, bench, routing, gatesim
    N/A   frozen, rebuilt, antenna
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 4975 pins over; worst u_writer.u_skid_first.chunk[5].stored[160]$_DFF_P_/SE 0.3176 ns (at most 0.08)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
    FAIL  slack        39 of 42 items passed
            fail hold/shift/SS: -0.10587 ns, scan_in[2] to u_sorter.u_key_buffer.slot[1].row[36].u_row.chunk[0].stored[38]$_DFF_P_/SI; 9 of 48003 endpoints miss

Both failures had one cause. The route stage's setup repair, in the func session, removed 3,669
buffers. Some of them belonged to the shift session: the scan-enable tree, which case analysis
holds constant in func, and the input buffer and hold padding of ``scan_in[2]``, whose path func
leaves untimed. The shift session itself had left hold at +5.1 ps at FF with the scan inputs'
wider margin, and its repair of the scan-enable tree (860 buffers) had met the slew cap. Commit
468f089 runs both setup repairs of the route stage with ``-skip_buffer_removal``, and CI's layout
sign-off now includes parasitics, slack, electrical and clocks, so that such a loss shows.

The project's own checks on this layout (``make check-final check-cells scan-shift reset-x
check-clock check-trunk check-ir``) passed but for the clock tree: insertion 413.2 ps and 39
register clock pins at up to 47.8 ps. That led to run c04.

=====================================  ==============================  ======
figure                                 r03                             limit
=====================================  ==============================  ======
logic cells after routing              126,906
SLVT share of the logic cells          10.6%                           28%
scan chains                            16, of 1,380 to 1,381 flops     16
static IR drop at SS, VDD / VSS        1.89% / 1.66%                   2.5%
=====================================  ==============================  ======
